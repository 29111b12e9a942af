# Reference model tests

import random
from collections import deque

import pytest

import pg_model as model
from pg_model import Descriptor, Header, STEP_ONE

HALF = STEP_ONE // 2
THIRD_DOWN = STEP_ONE // 3
THIRD_UP = STEP_ONE // 3 + 1
ALL_READY = 1 << 20
DEPTHS = pytest.mark.parametrize("depth", model.BUFFER_DEPTHS)


def run_channel(descriptors=(), cycles=20, ready=lambda now: ALL_READY, words=None,
                triggers=(), arrivals=None):
    channel = model.Channel(lookahead=64, trace=True)
    channel.lookahead.extend(descriptors)
    words = words or {}
    arrivals = arrivals or {}
    outputs = []
    for now in range(cycles):
        channel.lookahead.extend(arrivals.get(now, []))
        outputs.append(channel.cycle(ready(now), lambda index: words.get(index, 0), now in triggers))
    return channel, outputs


def words_from_bits(bits):
    words = {}
    for index, bit in enumerate(bits):
        words[index // 32] = words.get(index // 32, 0) | bit << (index % 32)
    return words


def feed(receiver, words, gap_before=0):
    events = []
    for _ in range(gap_before):
        events.append(receiver.cycle(False, 0))
    for word in words:
        events.append(receiver.cycle(True, word))
    return events


def flush_cycles(receiver, count=2):
    return [receiver.cycle(False, 0) for _ in range(count)]


def running_receiver():
    receiver = model.LinkReceiver()
    feed(receiver, model.restart_frame(), gap_before=model.GAP_CYCLES)
    assert receiver.restart_seen
    return receiver


def writes_of(events):
    return [item.write for item in events if item.write]


# Resampling rule by hand

def test_source_bits_step_one():
    channel, outputs = run_channel([Descriptor(STEP_ONE, 6, last=True)], cycles=6)
    assert channel.trace == [(0, 1), (2, 3), (4, 5)]
    assert outputs[0] == (0, 0, False, False)
    assert model.bits_used(6, STEP_ONE) == 6


def test_source_bits_step_half():
    channel, _ = run_channel([Descriptor(HALF, 6, last=True)], cycles=6)
    assert channel.trace == [(0, 0), (1, 1), (2, 2)]
    assert model.bits_used(6, HALF) == 3


def test_source_bits_step_third_rounded_down():
    # 3 x 5592405 is 2^24 - 1, so UI 3 still shows bit 0
    assert THIRD_DOWN == 5592405
    channel, _ = run_channel([Descriptor(THIRD_DOWN, 8, last=True)], cycles=8)
    assert channel.trace == [(0, 0), (0, 0), (1, 1), (1, 2)]
    assert model.bits_used(8, THIRD_DOWN) == 3


def test_source_bits_step_third_rounded_up():
    channel, _ = run_channel([Descriptor(THIRD_UP, 8, last=True)], cycles=8)
    assert channel.trace == [(0, 0), (0, 1), (1, 1), (2, 2)]
    assert model.bits_used(8, THIRD_UP) == 3


def test_smallest_step_holds_one_bit():
    channel, _ = run_channel([Descriptor(1, 3, last=True), Descriptor(1, 2, last=True)], cycles=8)
    assert channel.trace == [(0, 0), (0, None), (32, 32)]
    assert model.bits_used(3, 1) == 1
    assert model.bits_used(model.MAX_LENGTH, 1) == 1
    assert model.bits_used(model.MAX_LENGTH, STEP_ONE) == model.MAX_LENGTH


def test_lengths_two_and_three():
    segments = [Descriptor(STEP_ONE, 2), Descriptor(STEP_ONE, 3), Descriptor(STEP_ONE, 2, last=True)]
    channel, outputs = run_channel(segments, cycles=8)
    assert channel.trace == [(0, 1), (2, 3), (4, 5), (6, None)]
    assert outputs[4][2:] == (True, False)
    assert channel.mode == "idle"
    assert channel.bit == 32


def test_handover_at_ui0():
    segments = [Descriptor(STEP_ONE, 3), Descriptor(HALF, 4, last=True)]
    channel, _ = run_channel(segments, cycles=8)
    assert channel.trace == [(0, 1), (2, 3), (3, 4), (4, None)]


def test_handover_at_ui1():
    segments = [Descriptor(STEP_ONE, 4), Descriptor(HALF, 2, last=True)]
    channel, _ = run_channel(segments, cycles=8)
    assert channel.trace == [(0, 1), (2, 3), (4, 4)]


def test_segment_of_exactly_32_bits_needs_no_skip():
    segments = [Descriptor(STEP_ONE, 32, last=True), Descriptor(STEP_ONE, 2, last=True)]
    channel, _ = run_channel(segments, cycles=24)
    assert channel.trace[15] == (30, 31)
    assert channel.trace[16] == (32, 33)


def test_last_segment_skips_to_next_word():
    segments = [Descriptor(STEP_ONE, 33, last=True), Descriptor(STEP_ONE, 2, last=True)]
    channel, outputs = run_channel(segments, cycles=24)
    assert channel.trace[16] == (32, None)
    assert channel.trace[17] == (64, 65)
    assert channel.released_words() == 3

    # The new burst decides its start in the cycle after the end, then plays
    assert outputs[17][2:] == (True, False)
    assert outputs[18] == (0, 0, False, False)
    assert outputs[19][2:] == (True, True)


def test_bits_used_matches_cycle_level_loop():
    generator = random.Random(7)
    segments = []
    for _ in range(300):
        step = generator.choice([1, STEP_ONE, HALF, THIRD_DOWN, generator.randint(1, STEP_ONE)])
        segments.append(Descriptor(step, generator.randint(2, 90), last=generator.random() < 0.2))
    segments[-1] = Descriptor(segments[-1].step, segments[-1].length, last=True)
    channel, _ = run_channel(segments, cycles=20000)
    shown = [bit for pair in channel.trace for bit in pair if bit is not None]
    assert shown == model.play_order(segments)

    # Every segment shows each of its bits at least once, so none is skipped
    position = 0
    for segment in segments:
        indices = shown[position:position + segment.length]
        position += segment.length
        expected = (segment.length - 1) * segment.step // STEP_ONE + 1
        assert len(set(indices)) == expected == model.bits_used(segment.length, segment.step)
        assert indices[-1] - indices[0] + 1 == expected


# Start and underrun rules

def test_idle_channel_waits_for_first_word():
    channel, outputs = run_channel([Descriptor(STEP_ONE, 4, last=True)], cycles=10,
                                   ready=lambda now: 1 if now >= 5 else 0)
    assert [item[2] for item in outputs[:6]] == [False] * 6
    assert outputs[6][2:] == (True, True)
    assert channel.underrun_uis == 0


def test_idle_channel_waits_for_descriptor():
    channel, outputs = run_channel(cycles=10, arrivals={3: [Descriptor(STEP_ONE, 2, last=True)]})
    assert [item[2] for item in outputs[:4]] == [False] * 4
    assert outputs[4][2:] == (True, True)
    assert channel.underrun_uis == 0


def test_underrun_on_missing_bits_resumes_from_due_bit():
    bits = [generator_bit for generator_bit in random.Random(3).choices([0, 1], k=64)]
    channel, outputs = run_channel([Descriptor(STEP_ONE, 64, last=True)], cycles=40,
                                   ready=lambda now: 2 if now >= 20 else 1,
                                   words=words_from_bits(bits))
    assert channel.underrun_uis == 6
    assert all(outputs[now] == (0, 0, False, False) for now in (17, 18, 19))
    assert channel.trace[16] == (32, 33)
    shown = [value for item in outputs for value, seen in ((item[0], item[2]), (item[1], item[3])) if seen]
    assert shown == bits


def test_underrun_on_missing_descriptor_at_end_in_ui1():
    channel, outputs = run_channel([Descriptor(STEP_ONE, 4)], cycles=10,
                                   arrivals={5: [Descriptor(STEP_ONE, 2, last=True)]})
    assert channel.underrun_uis == 6
    assert [item[2] for item in outputs[1:6]] == [True, False, False, False, True]
    assert channel.trace == [(0, 1), (2, 3), (4, 5)]


def test_underrun_on_missing_descriptor_at_end_in_ui0():
    channel, outputs = run_channel([Descriptor(STEP_ONE, 3)], cycles=10,
                                   arrivals={4: [Descriptor(STEP_ONE, 3, last=True)]})
    assert channel.underrun_uis == 4
    assert channel.trace == [(0, 1), (2, 3), (4, 5)]


def test_last_segment_needs_no_next_descriptor():
    channel, _ = run_channel([Descriptor(STEP_ONE, 4, last=True)], cycles=10)
    assert channel.underrun_uis == 0
    assert channel.mode == "idle"


# Trigger

def test_trigger_needs_arming_in_an_earlier_cycle():
    channel, outputs = run_channel([Descriptor(STEP_ONE, 2, trigger=True, last=True)], cycles=10,
                                   triggers=(0, 4))
    assert channel.mode == "idle"
    assert [item[2] for item in outputs[:5]] == [False] * 5
    assert outputs[5][2:] == (True, True)


def test_segment_ending_in_ui0_before_armed_segment_shows_zero():
    segments = [Descriptor(STEP_ONE, 3), Descriptor(STEP_ONE, 2, trigger=True, last=True)]
    channel, outputs = run_channel(segments, cycles=12, words={0: 0xF}, triggers=(6,))
    assert outputs[2] == (1, 0, True, False)
    assert channel.trace[:2] == [(0, 1), (2, None)]
    assert outputs[7] == (1, 0, True, True)
    assert channel.trace[2] == (3, 4)
    assert channel.underrun_uis == 0


def test_trigger_latency_is_fixed():
    halves = set()
    for parity in (0, 1):
        for offset in (0, 1):
            burst = [Descriptor(STEP_ONE, 8, trigger=True, last=True)]
            chip = model.PatternChip(first_half_parity=parity)
            fpga = model.FpgaSource({2: [(burst, [1] * 8)]})
            chip.run(fpga, lambda unit: unit.channels[2].mode == "armed")
            sample_edge = chip.core_cycle + 10 + offset
            chip.trigger_sample_edges.append(sample_edge)
            chip.run(fpga, lambda unit: unit.core_cycle > sample_edge + 16)

            # Find the first UI on the serializer port, as a testbench would
            first = next(word for word in chip.ser_words if word["data"])
            second_half = first["data"] >> 8 & 0x3 == 0
            latency = model.trigger_latency(sample_edge, first["edge"], second_half)
            print(f"parity {parity} offset {offset}: latency {latency}, "
                  f"first UI in half {int(second_half) + 1}")
            assert latency == 8 <= model.TRIGGER_LATENCY_LIMIT
            assert first["valid"]
            halves.add(second_half)
    assert halves == {False, True}


# Serializer word

def test_serializer_nibble_order():
    first = [(0, 0)] * model.CHANNELS
    second = [(0, 0)] * model.CHANNELS
    first[0], second[0] = (1, 1), (0, 0)
    first[3], second[3] = (1, 0), (0, 1)
    first[7], second[7] = (0, 0), (1, 0)
    word = model.pack_ser_word(first, second)
    assert word == 0x40009003
    assert model.unpack_ser_word(word) == (first, second)


# Frames

def test_header_fields():
    header = Header(model.KIND_DATA, channel=5, flush=True, bit_count=384)
    assert header.encode() == 0xA2C180
    assert Header.decode(0xA2C180) == header
    assert not header.in_error()
    assert header.payload_words() == 16
    assert Header.decode(model.restart_frame()[0]).kind == model.KIND_RESTART


def test_descriptor_frame_words():
    descriptor = Descriptor(STEP_ONE, 256, trigger=True)
    value = STEP_ONE | 256 << 25 | 1 << 49
    assert descriptor.encode() == value
    words = model.descriptor_frame(6, descriptor)
    assert words == [0xA70000, value & 0xFFFFFF, value >> 24 & 0xFFFFFF, value >> 48]
    with pytest.raises(ValueError):
        Descriptor(STEP_ONE + 1, 4)
    with pytest.raises(ValueError):
        Descriptor(STEP_ONE, 1)


def test_descriptor_frame_round_trip():
    receiver = running_receiver()
    descriptor = Descriptor(THIRD_UP, model.MAX_LENGTH, trigger=False, last=True)
    words = model.descriptor_frame(2, descriptor)
    words[3] |= 0xAB0000
    events = feed(receiver, words)
    assert [item.descriptor for item in events if item.descriptor] == [(2, descriptor)]


def test_data_frame_round_trip_with_flush():
    receiver = running_receiver()
    bits = random.Random(5).choices([0, 1], k=100)
    events = feed(receiver, model.data_frame(3, bits, flush=True)) + flush_cycles(receiver)
    expected = words_from_bits(bits)
    assert writes_of(events) == [(3, index, expected[index]) for index in range(4)]
    assert expected[3] >> 4 == 0
    assert model.frame_cost(0, 100, True) == 4
    assert receiver.stream_bits[3] == 128


def test_stream_continues_across_frames():
    receiver = running_receiver()
    bits = random.Random(9).choices([0, 1], k=84)
    first = feed(receiver, model.data_frame(1, bits[:40]))
    second = feed(receiver, model.data_frame(1, bits[40:60]))
    third = feed(receiver, model.data_frame(1, bits[60:], flush=True))
    after = flush_cycles(receiver)
    expected = words_from_bits(bits)
    assert writes_of(first) == [(1, 0, expected[0])]
    assert writes_of(second) == []
    assert [model.frame_cost(0, 40, False), model.frame_cost(40, 20, False)] == [1, 0]

    # The last payload word completes word 1 and the flush pads word 2 a cycle later
    assert [item.write for item in third] == [None, (1, 1, expected[1])]
    assert after[0].write == (1, 2, expected[2])
    assert model.frame_cost(60, 24, True) == 2


def test_empty_flush_frame_pads_partial_word():
    receiver = running_receiver()
    feed(receiver, model.data_frame(0, [1] * 10))
    events = feed(receiver, model.data_frame(0, [], flush=True)) + flush_cycles(receiver)
    assert writes_of(events) == [(0, 0, 0x3FF)]
    events = feed(receiver, model.data_frame(0, [], flush=True)) + flush_cycles(receiver)
    assert writes_of(events) == []


# Header errors and the gap rule

@pytest.mark.parametrize("bad", [
    Header(model.KIND_DATA, sync=0b0101).encode(),
    Header(model.KIND_RESERVED).encode(),
    Header(model.KIND_DATA, bit_count=385).encode(),
])
def test_header_error_drops_until_gap(bad):
    receiver = running_receiver()
    good = model.data_frame(4, [1] * 32)
    events = feed(receiver, [bad] + good)
    assert events[0].header_error
    assert receiver.header_errors == 1
    events += feed(receiver, good, gap_before=model.MAX_PAUSE_CYCLES) + flush_cycles(receiver)
    assert writes_of(events) == []
    events = feed(receiver, good, gap_before=model.GAP_CYCLES) + flush_cycles(receiver)
    assert writes_of(events) == [(4, 0, 0xFFFFFFFF)]


def test_long_bit_count_is_no_error_outside_data_frames():
    receiver = running_receiver()
    header = Header(model.KIND_DESCRIPTOR, bit_count=500).encode()
    words = [header] + model.descriptor_frame(0, Descriptor(HALF, 2))[1:]
    events = feed(receiver, words)
    assert not any(item.header_error for item in events)
    assert events[-1].descriptor == (0, Descriptor(HALF, 2))


# Restart rule

def test_frame_after_reset_is_dropped_until_restart_frame():
    receiver = model.LinkReceiver()

    # A frame that the FPGA started before it saw the marker, after a gap
    events = feed(receiver, model.data_frame(0, [1] * 48), gap_before=model.GAP_CYCLES) + flush_cycles(receiver)
    assert writes_of(events) == []
    assert not receiver.restart_seen

    # A restart frame that is not the first word after a gap is dropped too
    feed(receiver, [model.data_frame(0, [1] * 24)[1]], gap_before=model.GAP_CYCLES)
    events = feed(receiver, model.restart_frame())
    assert not receiver.restart_seen
    assert not any(item.header_error for item in events)

    events = feed(receiver, model.restart_frame() + model.data_frame(0, [1] * 32), gap_before=model.GAP_CYCLES)
    assert receiver.restart_seen
    assert writes_of(events) == [(0, 0, 0xFFFFFFFF)]


def test_paused_frame_after_reset_never_restarts():
    # A frame paused as long as the rule allows, whose payload shows a restart
    # header and then a data header
    receiver = model.LinkReceiver()
    payload = [Header(model.KIND_RESTART).encode(), Header(model.KIND_DATA, channel=0, bit_count=288).encode()]
    payload += [0xFFFFFF] * 12
    events = feed(receiver, [Header(model.KIND_DATA, channel=3, bit_count=384).encode(), 0, 0])
    events += feed(receiver, payload, gap_before=model.MAX_PAUSE_CYCLES) + flush_cycles(receiver)
    assert not receiver.restart_seen
    assert writes_of(events) == []

    # The FPGA's own restart frame after its gap
    events = feed(receiver, model.restart_frame() + model.data_frame(0, [1] * 32), gap_before=model.GAP_CYCLES)
    assert receiver.restart_seen
    assert writes_of(events) == [(0, 0, 0xFFFFFFFF)]


def test_fpga_pauses_within_the_rule():
    with pytest.raises(ValueError):
        model.FpgaSource({}, word_interval=model.GAP_CYCLES + 1)


def test_marker_repeats_until_restart_frame():
    credits = model.CreditReturn()
    credits.words_taken(0, 8)
    outputs = [credits.cycle() for _ in range(40)]
    markers = [index for index, item in enumerate(outputs) if item == (0, 0, 1)]
    assert markers == [0, 16, 32]
    assert not any(item[0] for item in outputs)

    credits.restart_seen = True
    outputs = [credits.cycle() for _ in range(20)]
    assert outputs[0] == (1, 0, 0)
    assert not any(item == (0, 0, 1) for item in outputs)


@DEPTHS
def test_restart_after_datapath_reset_in_mid_frame(depth):
    segments = [Descriptor(HALF, 600, last=True)]
    bits = [1, 0, 0] * 100
    bursts = {3: [(segments, bits)]}
    chip = model.PatternChip(buffer_words=depth)
    fpga = model.FpgaSource(bursts, buffer_words=depth)
    chip.run(fpga, lambda unit: len(fpga.frame) == 8)
    chip.datapath_reset()
    shown_before = len(chip.shown[3])
    chip.run(fpga, lambda unit: fpga.done() and unit.idle() and unit.link_cycle > 200)
    assert fpga.restarts == 2
    assert chip.shown[3][shown_before:] == [bits[index] for index in model.play_order(segments)]
    assert not chip.overflow


# Credits

def test_data_credit_every_eight_words_with_remainder():
    credits = model.CreditReturn()
    credits.restart_seen = True
    credits.words_taken(5, 5)
    assert credits.data_credits[5] == 0
    credits.words_taken(5, 4)
    assert (credits.data_credits[5], credits.words[5]) == (1, 1)
    credits.words_taken(5, 15)
    assert (credits.data_credits[5], credits.words[5]) == (3, 0)
    credits.descriptor_taken(5)
    credits.descriptor_taken(2)
    outputs = [credits.cycle() for _ in range(8)]
    returned = [item for item in outputs if item[0]]
    assert sorted(returned) == [(1, 2, 1), (1, 5, 0), (1, 5, 0), (1, 5, 0), (1, 5, 1)]
    assert len(returned) == 5


@DEPTHS
def test_workload_keeps_exact_streams_and_credits(depth):
    generator = random.Random(11)
    bursts = {}

    # Channel 0 plays one segment four times longer than its buffer
    long_segment = [Descriptor(STEP_ONE, 4 * depth * 32, last=True)]
    bursts[0] = [(long_segment, generator.choices([0, 1], k=model.burst_bit_count(long_segment)))]
    for channel in range(1, model.CHANNELS):
        segments = [Descriptor(generator.randint(HALF // 2, 3 * HALF // 2), 256) for _ in range(40)]
        segments.append(Descriptor(HALF, 256, last=True))
        bursts[channel] = [(segments, generator.choices([0, 1], k=model.burst_bit_count(segments)))]

    chip = model.PatternChip(buffer_words=depth)
    fpga = model.FpgaSource(bursts, buffer_words=depth)
    chip.run(fpga, lambda unit: fpga.done() and unit.idle() and unit.link_cycle > 100)
    print(f"{depth} words: ran {chip.core_cycle} core cycles, underrun UIs "
          f"{[unit.underrun_uis for unit in chip.channels]}")

    for channel, items in bursts.items():
        segments, bits = items[0]
        expected = [bits[index] for index in model.play_order(segments)]
        assert chip.shown[channel] == expected
    assert not chip.overflow
    assert chip.receiver.header_errors == 0

    # Every credit comes back except the remainder under 8 words
    chip.run(fpga, lambda unit: unit.credits_settled())
    last_cycle = chip.link_cycle + 2
    chip.run(fpga, lambda unit: unit.link_cycle >= last_cycle)
    for channel in range(model.CHANNELS):
        taken = chip.channels[channel].released_words()
        assert fpga.slot_credit[channel] == model.TABLE_SLOTS
        assert fpga.word_credit[channel] == depth - taken % model.WORDS_PER_DATA_CREDIT


# Buffer depth

def split_at_depth(bits, depth, descriptors=()):
    # End the first burst at the depth, so the last frame before it is short and fills to the credits
    fill_bits = depth * model.WORD_BITS
    return [(list(descriptors), bits[:fill_bits]), ([], bits[fill_bits:])]


def words_of(bits, count):
    words = words_from_bits(bits[:count * model.WORD_BITS])
    return [words[index] for index in range(count)]


@DEPTHS
def test_credits_at_restart_fill_every_buffer_to_its_depth(depth):
    generator = random.Random(43)
    streams = [generator.choices([0, 1], k=(depth + 24) * model.WORD_BITS) for _ in range(model.CHANNELS)]
    bursts = {channel: split_at_depth(bits, depth) for channel, bits in enumerate(streams)}
    chip = model.PatternChip(buffer_words=depth)
    fpga = model.FpgaSource(bursts, buffer_words=depth)
    highest = [0] * model.CHANNELS

    def filled(unit):
        fills = [unit.read_fill(channel) for channel in range(model.CHANNELS)]
        highest[:] = map(max, highest, fills)
        return fills == [depth] * model.CHANNELS

    for restart in (1, 2):
        # Check the credits as the restart frame leaves
        chip.run(fpga, lambda unit: fpga.restarts == restart)
        assert fpga.word_credit == [depth] * model.CHANNELS
        restarted_at = chip.link_cycle

        # Fill every buffer, then let the link idle on no credit
        chip.run(fpga, filled, limit_link_cycles=restarted_at + 16 * depth)
        filled_at = chip.link_cycle
        chip.run(fpga, lambda unit: unit.link_cycle >= filled_at + 200)
        print(f"{depth} words, restart {restart}: credits {depth} at the restart frame, "
              f"every FILL {depth} after {filled_at - restarted_at} link cycles")
        assert fpga.word_credit == [0] * model.CHANNELS
        assert all(fpga.chunks)
        assert chip.written == [depth] * model.CHANNELS
        assert highest == [depth] * model.CHANNELS
        assert not chip.overflow
        for channel, bits in enumerate(streams):
            assert chip.buffers[channel] == words_of(bits, depth)
        chip.datapath_reset()


class ScriptedLink:

    def __init__(self):
        self.words = deque()

    def send(self, words, gap=0):
        self.words.extend([(0, 0)] * gap)
        self.words.extend((1, word) for word in words)

    def cycle(self, credit):
        return self.words.popleft() if self.words else (0, 0)


def drain(chip, link):
    chip.run(link, lambda unit: not link.words)
    end = chip.link_cycle + 10
    chip.run(link, lambda unit: unit.link_cycle >= end)


@DEPTHS
def test_overflow_comes_exactly_at_the_depth(depth):
    chip = model.PatternChip(buffer_words=depth)
    link = ScriptedLink()
    link.send(model.restart_frame(), gap=model.GAP_CYCLES)

    # Fill channel 6 to one word short of its depth, past any credit
    bits = [1] * ((depth - 1) * model.WORD_BITS)
    for start in range(0, len(bits), model.MAX_FRAME_BITS):
        link.send(model.data_frame(6, bits[start:start + model.MAX_FRAME_BITS]))
    drain(chip, link)
    assert chip.written[6] == chip.read_fill(6) == depth - 1
    assert not chip.overflow

    # Send the last word that fits
    last = [index % 3 == 0 for index in range(model.WORD_BITS)]
    link.send(model.data_frame(6, last))
    drain(chip, link)
    assert chip.written[6] == chip.read_fill(6) == depth
    assert chip.buffers[6][depth - 1] == words_of(last, 1)[0]
    assert not chip.overflow and not chip.stops

    # Send one word more, which is dropped and stops the pins
    link.send(model.data_frame(6, [0] * model.WORD_BITS))
    drain(chip, link)
    print(f"{depth} words: {depth} written without overflow, word {depth + 1} overflows "
          f"(stop set at core edge {chip.stops[0]['set'] if chip.stops else None})")
    assert chip.overflow and len(chip.stops) == 1
    assert chip.written[6] == chip.read_fill(6) == depth
    assert chip.buffers[6][0] == 0xFFFFFFFF


# Short-segment burst

def burst_underruns(lookahead, run_length):
    channels = [model.Channel(lookahead) for _ in range(model.CHANNELS)]
    fetch = model.DescriptorFetch(channels)
    segments = ([Descriptor(HALF, 256)]
                + [Descriptor(HALF, 2)] * run_length
                + [Descriptor(HALF, 256, last=True)])

    # Fill every lookahead first, so that all eight channels start together
    for channel, unit in enumerate(channels):
        unit.lookahead.extend(segments[:lookahead])
        for descriptor in segments[lookahead:]:
            fetch.queue(channel, descriptor)
    for now in range(400):
        fetch.cycle(now)
        for unit in channels:
            unit.cycle(ALL_READY, lambda index: 0)
    assert all(unit.mode == "idle" for unit in channels)
    return [unit.underrun_uis for unit in channels]


@pytest.mark.parametrize("lookahead", [2, 3, 4, 5, 6])
def test_lookahead_absorbs_run_of_one_less_than_its_depth(lookahead):
    absorbed = burst_underruns(lookahead, lookahead - 1)
    past = burst_underruns(lookahead, lookahead)
    print(f"LOOKAHEAD {lookahead}: run {lookahead - 1} underruns {absorbed}, "
          f"run {lookahead} underruns {past}")
    assert sum(absorbed) == 0
    assert sum(past) > 0


# Full-rate burst

TICKS_PER_US = 33_000
FULL_RATE_BURST_UIS = {256: 14_720, 512: 30_208}


def plan_burst_estimate(depth):
    pin_rate = 2 * TICKS_PER_US / model.CORE_PERIOD_TICKS_150MHZ
    link_words = TICKS_PER_US / model.LINK_PERIOD_TICKS / 2
    frame_rate = link_words * model.LINK_WORD_BITS * 16 / 17 / model.CHANNELS
    return depth * model.WORD_BITS * pin_rate / (pin_rate - frame_rate)


@DEPTHS
def test_full_rate_burst_plays_until_the_buffers_drain(depth):
    generator = random.Random(41)
    streams = [generator.choices([0, 1], k=3 * depth * model.WORD_BITS) for _ in range(model.CHANNELS)]
    endless = [Descriptor(STEP_ONE, model.MAX_LENGTH, trigger=True)]
    bursts = {channel: split_at_depth(bits, depth, endless) for channel, bits in enumerate(streams)}
    chip = model.PatternChip(buffer_words=depth, core_period_ticks=model.CORE_PERIOD_TICKS_150MHZ)
    fpga = model.FpgaSource(bursts, buffer_words=depth, word_interval=2)

    # Arm every channel and fill every buffer to its credits
    chip.run(fpga, lambda unit: all(unit.channels[channel].mode == "armed" and unit.read_fill(channel) == depth
                                    for channel in range(model.CHANNELS)),
             limit_link_cycles=32 * depth)
    assert fpga.word_credit == [0] * model.CHANNELS
    print(f"{depth} words: every buffer full and every channel armed at core edge {chip.core_cycle}")

    # Trigger, and play to the first underrun
    chip.trigger_sample_edges.append(chip.core_cycle)
    chip.run(fpga, lambda unit: any(channel.underrun_uis for channel in unit.channels))
    first = [channel for channel, unit in enumerate(chip.channels) if unit.underrun_uis]
    figure = min(len(chip.shown[channel]) for channel in first)
    estimate = plan_burst_estimate(depth)
    print(f"{depth} words: full_rate_burst_uis {figure} on channels {first}, "
          f"plan's estimate {estimate:.0f}, expected {FULL_RATE_BURST_UIS[depth]}")

    # The FPGA still holds bits, so the link's pace ran the buffers dry
    assert not chip.overflow
    assert all(fpga.chunks[channel] for channel in first)
    for channel, bits in enumerate(streams):
        assert chip.shown[channel] == bits[:len(chip.shown[channel])]

    # Hold the figure within one frame (384 UIs) of the model's, because a
    # channel gets its bits in whole frames and crossings of 1 to 7 cycles
    # each way move the model's figure by one frame at most.
    assert abs(figure - FULL_RATE_BURST_UIS[depth]) <= model.MAX_FRAME_BITS

    # The plan feeds the channels from the trigger on, while the FPGA first
    # waits for a frame's credit to come back, so the figure falls short of it
    assert 0.9 * estimate < figure < estimate
    if depth == 512:
        assert figure >= 25_000


# Overflow stop

def link_stop_latency(link_cycle, parity):
    chip = model.PatternChip(first_half_parity=parity)
    chip.time = link_cycle * model.LINK_PERIOD_TICKS
    chip._overflow_at_link()
    stop = chip.stops[0]
    return stop["launch"] - stop["written"]


def test_stop_latency_from_a_link_write_over_all_phases():
    # Eight link cycles make one whole beat against eleven core cycles
    latencies = {}
    for parity in (0, 1):
        for link_cycle in range(1, 17):
            latencies[parity, link_cycle] = link_stop_latency(link_cycle, parity)
    print(f"link-side stop latencies: {sorted(set(latencies.values()))}")
    assert set(latencies.values()) == {6, 7, 8}
    assert max(latencies.values()) <= model.STOP_LATENCY_LIMIT


def test_stop_latency_from_the_table_taking_a_descriptor():
    latencies = set()
    for parity in (0, 1):
        for now in range(4, 8):
            chip = model.PatternChip(first_half_parity=parity)
            chip.core_cycle = now
            chip.time = now * model.CORE_PERIOD_TICKS
            for _ in range(model.TABLE_SLOTS):
                chip.fetch.queue(3, Descriptor(HALF, 8))
            chip.table_writes.append((3, Descriptor(HALF, 8)))
            chip.core_step()
            assert chip.overflow
            stop = chip.stops[0]
            assert stop["written"] == now
            latencies.add(stop["launch"] - now)
    print(f"table-side stop latencies: {sorted(latencies)}")
    assert latencies == {2, 3}


def test_overflow_still_crossing_is_lost_with_the_reset():
    chip = model.PatternChip()
    chip.time = 5 * model.LINK_PERIOD_TICKS
    chip.core_cycle = chip.time // model.CORE_PERIOD_TICKS + 1
    chip._overflow_at_link()
    chip.datapath_reset()
    assert not any(chip.stopped_at(edge) for edge in range(chip.core_cycle, chip.core_cycle + 50))


def traffic_bursts(generator, channels, segments=12):
    bursts = {}
    for channel in channels:
        items = [Descriptor(generator.randint(HALF // 2, 3 * HALF // 2), 512) for _ in range(segments)]
        items.append(Descriptor(HALF, 512, last=True))
        bursts[channel] = [(items, generator.choices([0, 1], k=model.burst_bit_count(items)))]
    return bursts


@DEPTHS
def test_buffer_overflow_stops_the_pins_until_the_datapath_reset(depth):
    generator = random.Random(21)
    bursts = traffic_bursts(generator, range(4))

    # Leave channel 5 without a descriptor. Its buffer fills to 252 or 504 words, and a 12-word frame won't fit the rest.
    bursts[5] = [([], [1] * (depth + 40) * model.WORD_BITS)]
    chip = model.PatternChip(buffer_words=depth)
    fpga = model.FpgaSource(bursts, buffer_words=depth)
    chip.run(fpga, lambda unit: fpga.word_credit[5] < 12
             and unit.written[5] == depth - fpga.word_credit[5])
    assert all(chip.channels[channel].mode == "playing" for channel in range(4))
    assert not chip.stops

    # Give the FPGA a credit error of one frame for channel 5
    fpga.word_credit[5] += 12
    chip.run(fpga, lambda unit: unit.stops and unit.core_cycle > unit.stops[0]["launch"] + 400)
    stop = chip.stops[0]
    latency = stop["launch"] - stop["written"]
    print(f"{depth} words: buffer overflow written after core edge {stop['written']}, "
          f"stop from edge {stop['launch']}: {latency} cycles")
    assert 6 <= latency <= 8

    # The first word without ser_valid is the stop, and every later one is 0
    pins = chip.pin_words()
    after = [word for word in pins if word["edge"] > stop["written"]]
    first_stopped = next(word for word in after if not word["valid"])
    assert first_stopped["edge"] == stop["launch"]
    assert all(word["valid"] for word in after if word["edge"] < stop["launch"])
    assert all(word["data"] == 0 and not word["valid"] for word in after if word["edge"] >= stop["launch"])

    # The channels play on, unseen, and a second overflow changes nothing
    assert any(word["valid"] for word in chip.ser_words if word["edge"] >= stop["launch"])
    shown = len(chip.shown[0])
    fpga.word_credit[5] += 12
    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
    assert len(chip.stops) == 1
    assert chip.stopped_at(chip.core_cycle - 1)

    # The datapath reset ends the stop, and the streams show again from their first bits
    chip.datapath_reset()
    reset_edge = chip.core_cycle
    shown_before = [len(chip.shown[channel]) for channel in range(4)]
    expected = {channel: [bits[index] for index in model.play_order(items)]
                for channel, ((items, bits),) in bursts.items() if channel < 4}
    chip.run(fpga, lambda unit: all(len(unit.shown[channel]) - shown_before[channel] >= len(expected[channel])
                                    for channel in range(4)))
    for channel in range(4):
        assert chip.shown[channel][shown_before[channel]:] == expected[channel]
    assert chip.stops[0]["end"] == reset_edge
    later = [word for word in chip.pin_words() if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
    assert any(word["valid"] for word in later)
    assert later == [word for word in chip.ser_words if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]


def test_descriptor_past_a_full_ring_stops_the_pins():
    generator = random.Random(23)
    bursts = traffic_bursts(generator, (0, 1, 4))

    # Channel 2 arms and then holds more descriptors than its lookahead and ring take
    items = [Descriptor(HALF, 40, trigger=True)]
    items += [Descriptor(HALF, generator.randint(40, 80)) for _ in range(43)]
    items.append(Descriptor(HALF, 40, last=True))
    bursts[2] = [(items, generator.choices([0, 1], k=model.burst_bit_count(items)))]
    chip = model.PatternChip()
    fpga = model.FpgaSource(bursts)
    armed = chip.channels[2]
    chip.run(fpga, lambda unit: len(armed.lookahead) == armed.capacity and len(unit.fetch.table[2]) == model.TABLE_SLOTS
             and unit.freed_slots_at_link[2] == armed.capacity + 1 and len(unit.shown[0]) > 200)
    assert armed.mode == "armed" and fpga.slot_credit[2] == 0
    assert not chip.stops

    # The FPGA sends its next descriptor, which the chip drops
    dropped = items[chip.queued_descriptors[2]]
    fpga.slot_credit[2] += 1
    chip.run(fpga, lambda unit: unit.stops and unit.core_cycle > unit.stops[0]["launch"] + 20)
    stop = chip.stops[0]
    latency = stop["launch"] - stop["written"]
    print(f"descriptor overflow written after core edge {stop['written']}, stop from edge {stop['launch']}: {latency} cycles")
    assert 6 <= latency <= 8

    # A trigger while stopped starts the armed channel, whose slots come back as credits
    chip.trigger_sample_edges.append(chip.core_cycle + 2)
    chip.run(fpga, lambda unit: unit.channels[2].mode == "idle" and not unit.fetch.table[2]
             and unit.credits_settled())
    last_cycle = chip.link_cycle + 2
    chip.run(fpga, lambda unit: unit.link_cycle >= last_cycle)
    assert fpga.slot_credit[2] == model.TABLE_SLOTS
    assert len(chip.shown[2]) == sum(item.length for item in items) - dropped.length
    assert all(word["data"] == 0 and not word["valid"] for word in chip.pin_words() if word["edge"] >= stop["launch"])


# Mute and the stop bit

MUTED = {"data": 0, "valid": False}


def pins_of(word):
    return {"data": word["data"], "valid": word["valid"]}


def playing_chip(parity=0, bits=20000):
    segment = [Descriptor(STEP_ONE, bits, last=True)]
    chip = model.PatternChip(first_half_parity=parity)
    fpga = model.FpgaSource({0: [(segment, [1] * bits)]})
    chip.run(fpga, lambda unit: len(unit.shown[0]) > 64)
    return chip, fpga


def run_to(chip, fpga, edge):
    chip.run(fpga, lambda unit: unit.core_cycle >= edge)


def first_change(chip, after, muted):
    return next(word["edge"] for word in chip.pin_words()
                if word["edge"] > after and (pins_of(word) == MUTED) == muted)


def test_mute_starts_and_ends_on_a_word_two_or_three_edges_after_the_write():
    starts = set()
    ends = set()
    for parity in (0, 1):
        for offset in range(4):
            chip, fpga = playing_chip(parity)
            mute_edge = chip.core_cycle + offset
            run_to(chip, fpga, mute_edge)
            chip.write_control(model.CONTROL_MUTE)
            clear_edge = mute_edge + 21 + offset
            run_to(chip, fpga, clear_edge)
            chip.write_control(0)
            run_to(chip, fpga, clear_edge + 20)

            first_muted = first_change(chip, mute_edge, muted=True)
            first_shown = first_change(chip, clear_edge, muted=False)
            print(f"parity {parity} offset {offset}: first muted word {first_muted - mute_edge} edges "
                  f"after the write, first unmuted {first_shown - clear_edge}")
            starts.add(first_muted - mute_edge)
            ends.add(first_shown - clear_edge)

            # Whole words only: every word between the two is muted, every other one is as played
            for word, played in zip(chip.pin_words(), chip.ser_words):
                if first_muted <= word["edge"] < first_shown:
                    assert pins_of(word) == MUTED
                else:
                    assert word == played
                if mute_edge - 8 <= word["edge"] < clear_edge + 20:
                    assert played["valid"] and played["data"] & 0xF == 0xF
    assert starts == ends == {2, 3}


def twin_runs(mute_from, mute_to, trigger_edge, late_descriptor_edge):
    generator = random.Random(31)
    bursts = traffic_bursts(generator, range(4))

    # Channel 6 starts on a trigger while muted, and channel 5 underruns
    # until its second descriptor comes, also while muted
    armed = [Descriptor(HALF, 64, trigger=True, last=True)]
    bursts[6] = [(armed, generator.choices([0, 1], k=model.burst_bit_count(armed)))]
    stalled = [Descriptor(STEP_ONE, 512), Descriptor(STEP_ONE, 256, last=True)]
    bursts[5] = [(stalled, generator.choices([0, 1], k=model.burst_bit_count(stalled)))]

    runs = []
    for muted in (False, True):
        chip = model.PatternChip()
        fpga = model.FpgaSource({**bursts, 5: [(stalled[:1], bursts[5][0][1])]})
        chip.trigger_sample_edges.append(trigger_edge)
        snapshots = []
        for edge, action in ((mute_from, model.CONTROL_MUTE), (late_descriptor_edge, None), (mute_to, 0)):
            run_to(chip, fpga, edge)
            if action is None:
                fpga.descriptors[5].append(stalled[1])
                continue
            if muted:
                chip.write_control(action)
            snapshots.append({
                "shown": [len(items) for items in chip.shown],
                "underrun": [unit.underrun_uis for unit in chip.channels],
                "active": [unit.active() for unit in chip.channels],
                "fill": [chip.written[c] - chip.channels[c].released_words() for c in range(model.CHANNELS)],
                "credits": (list(fpga.word_credit), list(fpga.slot_credit)),
            })
        chip.run(fpga, lambda unit: fpga.done() and unit.idle() and unit.credits_settled())
        last_cycle = chip.link_cycle + 2
        chip.run(fpga, lambda unit: unit.link_cycle >= last_cycle)
        runs.append((chip, fpga, snapshots))
    return runs, bursts


def test_mute_gates_only_the_word_and_what_it_hides_is_lost():
    mute_from, mute_to = 1500, 2300
    ((plain, plain_fpga, plain_states), (muted, muted_fpga, muted_states)), bursts = \
        twin_runs(mute_from, mute_to, trigger_edge=1800, late_descriptor_edge=1900)
    assert muted.read_control() == 0

    # Fill, credits, underruns and channel states match the unmuted chip at both writes
    assert muted_states == plain_states
    before, after = muted_states
    assert all(before["active"][:4])
    assert before["shown"][6] == 0 < after["shown"][6]
    assert after["underrun"][5] > before["underrun"][5] and after["shown"][5] > before["shown"][5]
    print(f"muted from edge {mute_from} to {mute_to}: UIs played meanwhile "
          f"{[end - start for start, end in zip(before['shown'], after['shown'])]}, underrun UIs "
          f"{[end - start for start, end in zip(before['underrun'], after['underrun'])]}")

    # Every UI plays as unmuted, and every credit comes back
    assert muted.shown == plain.shown
    for channel, ((items, bits),) in bursts.items():
        assert muted.shown[channel] == [bits[index] for index in model.play_order(items)]
    assert [unit.underrun_uis for unit in muted.channels] == [unit.underrun_uis for unit in plain.channels]
    assert (muted_fpga.word_credit, muted_fpga.slot_credit) == (plain_fpga.word_credit, plain_fpga.slot_credit)
    assert all(slots == model.TABLE_SLOTS for slots in muted_fpga.slot_credit)
    assert muted.ser_words == plain.ser_words
    assert not muted.stops and muted.read_link_state() & model.LINK_STATE_STOPPED == 0

    # The pins lose the muted words and resume with the words then due
    lost = 0
    for word, played in zip(muted.pin_words(), plain.pin_words()):
        if mute_from + 3 < word["edge"] < mute_to + 2:
            assert pins_of(word) == MUTED
            lost += played["valid"]
        elif word["edge"] < mute_from + 2 or word["edge"] > mute_to + 3:
            assert word == played
    assert lost > 300


def test_mute_is_kept_by_a_datapath_reset_and_cleared_by_rst_n():
    chip, fpga = playing_chip()

    # A read in the write's own cycle returns the value before it
    chip.write_control(model.CONTROL_MUTE)
    assert chip.read_control() == 0
    run_to(chip, fpga, chip.core_cycle + 1)
    assert chip.read_control() == model.CONTROL_MUTE

    # Kept through a datapath reset, so the restarted stream plays unseen
    reset_edge = chip.core_cycle
    chip.datapath_reset()
    shown = len(chip.shown[0])
    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
    assert chip.read_control() == model.CONTROL_MUTE
    after = [word for word in chip.pin_words() if word["edge"] >= reset_edge]
    assert all(pins_of(word) == MUTED for word in after)
    assert sum(word["valid"] for word in chip.ser_words if word["edge"] >= reset_edge) > 50

    # A datapath reset written with MUTE keeps it, one written without clears it
    chip.write_control(model.CONTROL_DATAPATH_RESET | model.CONTROL_MUTE)
    run_to(chip, fpga, chip.core_cycle + 1)
    assert chip.read_control() == model.CONTROL_MUTE
    chip.write_control(model.CONTROL_MUTE)
    reset_edge = chip.core_cycle
    chip.write_control(model.CONTROL_DATAPATH_RESET)
    run_to(chip, fpga, chip.core_cycle + 1)
    assert chip.read_control() == 0
    chip.write_control(0)
    shown = len(chip.shown[0])
    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
    assert chip.read_control() == 0
    shown_again = [word for word in chip.pin_words() if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
    assert any(word["valid"] for word in shown_again)
    assert shown_again == [word for word in chip.ser_words if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]

    # rst_n clears it
    chip.write_control(model.CONTROL_MUTE)
    run_to(chip, fpga, chip.core_cycle + 10)
    reset_edge = chip.core_cycle
    chip.chip_reset()
    shown = len(chip.shown[0])
    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
    assert chip.read_control() == 0
    shown_again = [word for word in chip.pin_words() if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
    assert any(word["valid"] for word in shown_again)
    assert shown_again == [word for word in chip.ser_words if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]


def stopped_bit(chip):
    return chip.read_link_state() & model.LINK_STATE_STOPPED


def test_stopped_reads_the_stop_register_from_its_edge_to_the_datapath_reset():
    chip = model.PatternChip()

    # MUTE alone never sets it
    chip.write_control(model.CONTROL_MUTE)
    for now in range(4):
        chip.time = now * model.CORE_PERIOD_TICKS
        chip.core_step()
        assert not stopped_bit(chip)
    assert chip.read_control() == model.CONTROL_MUTE

    # A table overflow sets the stop register one edge after the table's own
    now = chip.core_cycle
    for _ in range(model.TABLE_SLOTS):
        chip.fetch.queue(3, Descriptor(HALF, 8))
    chip.table_writes.append((3, Descriptor(HALF, 8)))
    readings = []
    for edge in range(now, now + 6):
        chip.time = edge * model.CORE_PERIOD_TICKS
        chip.core_step()
        readings.append(stopped_bit(chip))
    assert chip.stops[0]["written"] == now
    assert readings == [0, model.LINK_STATE_STOPPED, *[model.LINK_STATE_STOPPED] * 4]

    # Clearing MUTE leaves it, and the datapath reset clears it at once
    chip.write_control(0)
    assert stopped_bit(chip)
    chip.datapath_reset()
    assert chip.read_link_state() == model.LINK_STATE_LINK_READY


def test_mute_and_stop_combine_as_an_or():
    # Mute during the stop, cleared while still stopped. The stop is set as a
    # table overflow on the last edge run would set it.
    chip, fpga = playing_chip()
    chip._overflow_at_core(chip.core_cycle - 1)
    stop = chip.stops[0]
    run_to(chip, fpga, chip.core_cycle + 30)
    chip.write_control(model.CONTROL_MUTE)
    run_to(chip, fpga, chip.core_cycle + 30)
    chip.write_control(0)
    run_to(chip, fpga, chip.core_cycle + 30)
    assert stopped_bit(chip) and chip.read_control() == 0
    assert all(pins_of(word) == MUTED for word in chip.pin_words() if word["edge"] >= stop["launch"])
    assert sum(word["valid"] for word in chip.ser_words if word["edge"] >= stop["launch"]) > 40

    # Mute before the stop, kept through the datapath reset that ends it
    chip, fpga = playing_chip()
    mute_edge = chip.core_cycle
    chip.write_control(model.CONTROL_MUTE)
    run_to(chip, fpga, chip.core_cycle + 30)
    chip._overflow_at_core(chip.core_cycle - 1)
    run_to(chip, fpga, chip.core_cycle + 30)
    assert stopped_bit(chip)
    chip.write_control(model.CONTROL_DATAPATH_RESET | model.CONTROL_MUTE)
    chip.write_control(model.CONTROL_MUTE)
    assert not stopped_bit(chip)
    shown = len(chip.shown[0])
    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
    assert not stopped_bit(chip)
    assert all(pins_of(word) == MUTED for word in chip.pin_words() if word["edge"] >= mute_edge + 3)

    # After the stop has ended, clearing MUTE shows the stream again
    clear_edge = chip.core_cycle
    chip.write_control(0)
    run_to(chip, fpga, clear_edge + 40)
    shown_again = [word for word in chip.pin_words() if word["edge"] >= clear_edge + 4]
    assert shown_again and all(word["valid"] for word in shown_again)
    assert shown_again == [word for word in chip.ser_words if word["edge"] >= clear_edge + 4]
