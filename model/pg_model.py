# Pattern timing chip reference model

from collections import deque
from dataclasses import dataclass

# Sizes
CHANNELS = 8
WORD_BITS = 32
LINK_WORD_BITS = 24
BUFFER_WORDS = 256
BUFFER_DEPTHS = (256, 512)
TABLE_SLOTS = 32
LOOKAHEAD = 4
WORDS_PER_DATA_CREDIT = 8

# Step and length ranges
FRACTION_BITS = 24
STEP_ONE = 1 << FRACTION_BITS
FRACTION_MASK = STEP_ONE - 1
MIN_LENGTH = 2
MAX_LENGTH = (1 << 24) - 1

# Frame codes
SYNC_CODE = 0b1010
KIND_DATA = 0
KIND_DESCRIPTOR = 1
KIND_RESTART = 2
KIND_RESERVED = 3
MAX_FRAME_BITS = 384
DESCRIPTOR_PAYLOAD_WORDS = 3
# A pause inside a frame is at most MAX_PAUSE_CYCLES idle cycles, so a gap of
# GAP_CYCLES can only come between frames
MAX_PAUSE_CYCLES = 15
GAP_CYCLES = 16
MARKER_INTERVAL = 16
RESTART_HOLD_CYCLES = 32

# Trigger and output pipeline
TRIGGER_TO_CHANNEL_CYCLES = 2
TRIGGER_LATENCY_LIMIT = 10

# A word leaves four edges after its first cycle: bit select, pack of the
# first half, pack of the second half, output register.
WORD_LAUNCH_DELAY = 4

# The interface leaves these latencies to the design. They set when an
# underrun happens, never which bit a UI shows.
FETCH_LATENCY = 3
LINK_TO_CORE_CYCLES = 3
CORE_TO_LINK_CYCLES = 3

# Clock periods in units of 1/33 ns, which hold 137.5 MHz, 150 MHz and 100 MHz exactly
CORE_PERIOD_TICKS = 240
CORE_PERIOD_TICKS_150MHZ = 220
LINK_PERIOD_TICKS = 330

# Overflow stop. A link-side overflow is registered on the edge that writes
# the word and toggles a flag on the next link edge. Two core registers
# synchronize the flag, a third turns it into a pulse and a fourth holds the
# stop, which the table's own overflow register also sets. The first word
# launched after the stop register is set shows 0.
SYNC_STAGES = 2
STOP_LATENCY_LIMIT = 8

# Register bits that the model keeps. CONTROL.MUTE and LINK_STATE.STOPPED
# are release 2.2's.
CONTROL_DATAPATH_RESET = 1 << 0
CONTROL_MUTE = 1 << 1
LINK_STATE_RESTART_SEEN = 1 << 0
LINK_STATE_LINK_READY = 1 << 1
LINK_STATE_STOPPED = 1 << 2


# Resampling rule

def source_bit(ui, step):
    return (ui * step) >> FRACTION_BITS


def bits_used(length, step):
    return source_bit(length - 1, step) + 1


def next_word_boundary(bit):
    return (bit + WORD_BITS - 1) // WORD_BITS * WORD_BITS


def play_order(descriptors, first_bit=0):
    order = []
    base = first_bit
    for descriptor in descriptors:
        for ui in range(descriptor.length):
            order.append(base + source_bit(ui, descriptor.step))
        base += bits_used(descriptor.length, descriptor.step)
        if descriptor.last:
            base = next_word_boundary(base)
    return order


def burst_bit_count(descriptors):
    return sum(bits_used(item.length, item.step) for item in descriptors)


# Descriptor and header fields

@dataclass(frozen=True)
class Descriptor:
    step: int
    length: int
    trigger: bool = False
    last: bool = False

    def __post_init__(self):
        if not 1 <= self.step <= STEP_ONE:
            raise ValueError(f"step {self.step} out of range")
        if not MIN_LENGTH <= self.length <= MAX_LENGTH:
            raise ValueError(f"length {self.length} out of range")

    def encode(self):
        return (self.step
                | self.length << 25
                | int(self.trigger) << 49
                | int(self.last) << 50)

    @classmethod
    def decode(cls, value):
        return cls(step=value & ((1 << 25) - 1),
                   length=value >> 25 & ((1 << 24) - 1),
                   trigger=bool(value >> 49 & 1),
                   last=bool(value >> 50 & 1))


@dataclass(frozen=True)
class Header:
    kind: int
    channel: int = 0
    flush: bool = False
    bit_count: int = 0
    sync: int = SYNC_CODE

    def encode(self):
        return (self.sync << 20
                | self.kind << 18
                | self.channel << 15
                | int(self.flush) << 14
                | self.bit_count)

    @classmethod
    def decode(cls, word):
        return cls(kind=word >> 18 & 3,
                   channel=word >> 15 & 7,
                   flush=bool(word >> 14 & 1),
                   bit_count=word & 0x1FF,
                   sync=word >> 20 & 0xF)

    def in_error(self):
        if self.sync != SYNC_CODE or self.kind == KIND_RESERVED:
            return True
        return self.kind == KIND_DATA and self.bit_count > MAX_FRAME_BITS

    def payload_words(self):
        if self.kind == KIND_DATA:
            return -(-self.bit_count // LINK_WORD_BITS)
        if self.kind == KIND_DESCRIPTOR:
            return DESCRIPTOR_PAYLOAD_WORDS
        return 0


# Frames as the FPGA sends them

def data_frame(channel, bits, flush=False):
    if len(bits) > MAX_FRAME_BITS:
        raise ValueError("a data frame carries at most 384 bits")
    words = [Header(KIND_DATA, channel, flush, len(bits)).encode()]
    for start in range(0, len(bits), LINK_WORD_BITS):
        chunk = bits[start:start + LINK_WORD_BITS]
        words.append(sum(bit << index for index, bit in enumerate(chunk)))
    return words


def descriptor_frame(channel, descriptor):
    value = descriptor.encode()
    return [Header(KIND_DESCRIPTOR, channel).encode(),
            value & 0xFFFFFF,
            value >> 24 & 0xFFFFFF,
            value >> 48 & 0xFFFF]


def restart_frame():
    return [Header(KIND_RESTART).encode()]


def frame_cost(stream_bits, bit_count, flush):
    end = stream_bits + bit_count
    completed = end // WORD_BITS - stream_bits // WORD_BITS
    if flush and end % WORD_BITS:
        completed += 1
    return completed


# Link receiver, one call per link clock cycle

@dataclass
class LinkEvents:
    write: tuple = None
    descriptor: tuple = None
    restart: bool = False
    header_error: bool = False


class LinkReceiver:

    def __init__(self):
        self.state = "restart_wait"
        self.low_cycles = 0
        self.header = None
        self.payload = []
        self.stream_bits = [0] * CHANNELS
        self.partial = [0] * CHANNELS
        self.pending_writes = deque()
        self.restart_seen = False
        self.header_errors = 0

    def cycle(self, valid, word):
        events = LinkEvents()
        if valid:
            self._take(word, events)
        else:
            self.low_cycles += 1

        # Write one buffer word per cycle. A flush after a completed word
        # leaves a second one, which goes out in the next cycle (a header or idle).
        if self.pending_writes:
            events.write = self.pending_writes.popleft()
        return events

    def _take(self, word, events):
        after_gap = self.low_cycles >= GAP_CYCLES
        self.low_cycles = 0

        if self.state == "restart_wait":
            header = Header.decode(word)
            if after_gap and header.sync == SYNC_CODE and header.kind == KIND_RESTART:
                self.state = "header"
                self.restart_seen = True
                events.restart = True
            return

        if self.state == "drop":
            if not after_gap:
                return
            self.state = "header"

        if self.state == "header":
            self._start_frame(Header.decode(word), events)
        else:
            self._take_payload(word, events)

    def _start_frame(self, header, events):
        if header.in_error():
            self.state = "drop"
            self.header_errors += 1
            events.header_error = True
            return

        # The interface gives a restart frame no effect outside the wait after a reset
        if header.kind == KIND_RESTART:
            return

        self.header = header
        self.payload = []
        if header.payload_words() == 0:
            self._end_frame(events)
        else:
            self.state = "payload"

    def _take_payload(self, word, events):
        header = self.header
        self.payload.append(word)
        if header.kind == KIND_DATA:
            remaining = header.bit_count - (len(self.payload) - 1) * LINK_WORD_BITS
            self._append_bits(header.channel, word, min(LINK_WORD_BITS, remaining))
        if len(self.payload) == header.payload_words():
            self._end_frame(events)

    def _append_bits(self, channel, word, count):
        for index in range(count):
            position = self.stream_bits[channel] % WORD_BITS
            self.partial[channel] |= (word >> index & 1) << position
            self.stream_bits[channel] += 1
            if self.stream_bits[channel] % WORD_BITS == 0:
                self._queue_write(channel)

    def _queue_write(self, channel):
        word_index = (self.stream_bits[channel] - 1) // WORD_BITS
        self.pending_writes.append((channel, word_index, self.partial[channel]))
        self.partial[channel] = 0

    def _end_frame(self, events):
        header = self.header
        channel = header.channel
        self.state = "header"

        if header.kind == KIND_DESCRIPTOR:
            value = (self.payload[0]
                     | self.payload[1] << 24
                     | (self.payload[2] & 0xFFFF) << 48)
            events.descriptor = (channel, Descriptor.decode(value))
            return

        if header.flush and self.stream_bits[channel] % WORD_BITS:
            self.stream_bits[channel] = next_word_boundary(self.stream_bits[channel])
            self._queue_write(channel)


# Credit return, one call per link clock cycle

class CreditReturn:

    def __init__(self):
        self.restart_seen = False
        self.cycles_since_reset = 0
        self.words = [0] * CHANNELS
        self.data_credits = [0] * CHANNELS
        self.descriptor_credits = [0] * CHANNELS
        self.next_source = 0

    def words_taken(self, channel, count):
        self.words[channel] += count
        self.data_credits[channel] += self.words[channel] // WORDS_PER_DATA_CREDIT
        self.words[channel] %= WORDS_PER_DATA_CREDIT

    def descriptor_taken(self, channel):
        self.descriptor_credits[channel] += 1

    def cycle(self):
        # Send the marker until the restart frame has arrived
        if not self.restart_seen:
            marker = self.cycles_since_reset % MARKER_INTERVAL == 0
            self.cycles_since_reset += 1
            return (0, 0, 1) if marker else (0, 0, 0)

        # Return one owed credit, round robin over channels and kinds
        for offset in range(2 * CHANNELS):
            source = (self.next_source + offset) % (2 * CHANNELS)
            channel, kind = source % CHANNELS, source // CHANNELS
            owed = self.descriptor_credits if kind else self.data_credits
            if owed[channel]:
                owed[channel] -= 1
                self.next_source = (source + 1) % (2 * CHANNELS)
                return (1, channel, kind)
        return (0, 0, 0)


# Resampler of one channel, one call per core clock cycle

class Channel:

    def __init__(self, lookahead=LOOKAHEAD, trace=False):
        self.capacity = lookahead
        self.trace = [] if trace else None
        self.lookahead = deque()
        self.mode = "idle"
        self.segment = None
        self.ui = 0
        self.phase = 0
        self.bit = 0
        self.underrun_uis = 0

    def released_words(self):
        return self.bit // WORD_BITS

    def active(self):
        return self.mode in ("playing", "armed", "arming")

    def cycle(self, words_ready, read_word, trigger=False):
        if self.mode == "playing":
            return self._play(words_ready, read_word)

        # Wait for the word that holds an armed segment's first bit
        if self.mode == "arming" and self._word_ready(self.bit, words_ready):
            self.mode = "armed"

        # Start a channel that was armed before this cycle
        elif self.mode == "armed":
            if trigger:
                self.mode = "playing"

        # Start an idle channel once its descriptor and first word are there
        elif self.mode == "idle" and self.lookahead and self._word_ready(self.bit, words_ready):
            self._load(self.lookahead.popleft(), self.bit)
            if self.segment.trigger:
                self.mode = "armed"
            else:
                self.mode = "playing"
        return (0, 0, False, False)

    def _play(self, words_ready, read_word):
        segment = self.segment
        ends_at_ui0 = self.ui == segment.length - 1
        ends_at_ui1 = self.ui + 1 == segment.length - 1

        # Find the next segment at the end of this one
        following = None
        if (ends_at_ui0 or ends_at_ui1) and not segment.last:
            if not self.lookahead:
                return self._underrun()
            following = self.lookahead[0]

        # Pick the source bits of UI0 and UI1
        bit0 = self.bit
        if not ends_at_ui0:
            bit1 = bit0 + ((self.phase + segment.step) >> FRACTION_BITS)
        elif following is not None and not following.trigger:
            bit1 = bit0 + 1
        else:
            bit1 = None
        needed = [bit0] if bit1 is None else [bit0, bit1]
        if not all(self._word_ready(bit, words_ready) for bit in needed):
            return self._underrun()

        ui0 = self._read_bit(bit0, read_word)
        ui1 = 0 if bit1 is None else self._read_bit(bit1, read_word)
        shown1 = bit1 is not None
        if self.trace is not None:
            self.trace.append((bit0, bit1))

        # Advance the phase, or hand over to the next segment
        if ends_at_ui0:
            self._finish(bit0 + 1, following, words_ready, handover_at_ui1=True)
        elif ends_at_ui1:
            self._finish(bit1 + 1, following, words_ready, handover_at_ui1=False)
        else:
            total = self.phase + 2 * segment.step
            self.bit += total >> FRACTION_BITS
            self.phase = total & FRACTION_MASK
            self.ui += 2
        return (ui0, ui1, True, shown1)

    def _finish(self, next_bit, following, words_ready, handover_at_ui1):
        if self.segment.last:
            self.mode = "idle"
            self.segment = None
            self.bit = next_word_boundary(next_bit)
            return

        self.lookahead.popleft()
        self._load(following, next_bit)
        if following.trigger:
            if self._word_ready(next_bit, words_ready):
                self.mode = "armed"
            else:
                self.mode = "arming"
        elif handover_at_ui1:
            self.ui = 1
            self.phase = following.step & FRACTION_MASK
            self.bit = next_bit + (following.step >> FRACTION_BITS)

    def _load(self, descriptor, first_bit):
        self.segment = descriptor
        self.ui = 0
        self.phase = 0
        self.bit = first_bit

    def _underrun(self):
        self.underrun_uis += 2
        return (0, 0, False, False)

    @staticmethod
    def _word_ready(bit, words_ready):
        return bit // WORD_BITS < words_ready

    @staticmethod
    def _read_bit(bit, read_word):
        return read_word(bit // WORD_BITS) >> (bit % WORD_BITS) & 1


# Descriptor table and fetch unit, one call per core clock cycle

class DescriptorFetch:

    def __init__(self, channels, latency=FETCH_LATENCY):
        self.channels = channels
        self.latency = latency
        self.table = [deque() for _ in channels]
        self.in_flight = deque()
        self.next_channel = 0

    def queue(self, channel, descriptor):
        if len(self.table[channel]) >= TABLE_SLOTS:
            return False
        self.table[channel].append(descriptor)
        return True

    def cycle(self, now, write_busy=False):
        while self.in_flight and self.in_flight[0][0] <= now:
            _, channel, descriptor = self.in_flight.popleft()
            self.channels[channel].lookahead.append(descriptor)

        # A table write takes the port, so the read waits a cycle
        if write_busy:
            return None

        for offset in range(len(self.channels)):
            channel = (self.next_channel + offset) % len(self.channels)
            pending = sum(1 for item in self.in_flight if item[1] == channel)
            room = self.channels[channel].capacity - len(self.channels[channel].lookahead) - pending
            if self.table[channel] and room > 0:
                descriptor = self.table[channel].popleft()
                self.in_flight.append((now + self.latency, channel, descriptor))
                self.next_channel = (channel + 1) % len(self.channels)
                return channel
        return None


# Serializer word

def pack_ser_word(first, second):
    word = 0
    for channel in range(CHANNELS):
        nibble = (first[channel][0]
                  | first[channel][1] << 1
                  | second[channel][0] << 2
                  | second[channel][1] << 3)
        word |= nibble << (4 * channel)
    return word


def unpack_ser_word(word):
    first = []
    second = []
    for channel in range(CHANNELS):
        nibble = word >> (4 * channel) & 0xF
        first.append((nibble & 1, nibble >> 1 & 1))
        second.append((nibble >> 2 & 1, nibble >> 3 & 1))
    return first, second


def trigger_latency(sample_edge, launch_edge, second_half):
    return launch_edge - sample_edge + 1 + int(second_half)


# Time-ordered hand-over between clock domains

class Crossing:

    def __init__(self, delay_ticks):
        self.delay = delay_ticks
        self.items = deque()

    def send(self, time, value):
        self.items.append((time + self.delay, value))

    def receive(self, time):
        arrived = []
        while self.items and self.items[0][0] <= time:
            arrived.append(self.items.popleft()[1])
        return arrived


# Whole chip with both clocks

class PatternChip:

    def __init__(self, lookahead=LOOKAHEAD, fetch_latency=FETCH_LATENCY, first_half_parity=0,
                 buffer_words=BUFFER_WORDS, core_period_ticks=CORE_PERIOD_TICKS):
        if buffer_words not in BUFFER_DEPTHS:
            raise ValueError(f"buffer depth {buffer_words} is not one of {BUFFER_DEPTHS}")
        self.buffer_words = buffer_words
        self.core_period = core_period_ticks
        self.first_half_parity = first_half_parity
        self.trigger_sample_edges = []
        self.lookahead = lookahead
        self.fetch_latency = fetch_latency
        self.shown = [[] for _ in range(CHANNELS)]
        self.ser_words = []
        self.core_cycle = 0
        self.link_cycle = 0
        self.time = 0
        self.credit_out = (0, 0, 0)
        self.stops = []
        self.mute_writes = []
        self.datapath_reset()

    def datapath_reset(self):
        # The reset ends a stop, and loses one that has not reached the pins yet
        if self.stops and self.stops[-1]["end"] is None:
            self.stops[-1]["end"] = self.core_cycle

        self.receiver = LinkReceiver()
        self.credits = CreditReturn()
        self.channels = [Channel(self.lookahead) for _ in range(CHANNELS)]
        self.fetch = DescriptorFetch(self.channels, self.fetch_latency)
        self.buffers = [[0] * self.buffer_words for _ in range(CHANNELS)]
        self.written = [0] * CHANNELS
        self.words_ready = [0] * CHANNELS
        self.released_at_link = [0] * CHANNELS
        self.released_sent = [0] * CHANNELS
        self.queued_descriptors = [0] * CHANNELS
        self.freed_slots_at_link = [0] * CHANNELS
        self.overflow = False
        self.to_core_words = Crossing(LINK_TO_CORE_CYCLES * self.core_period)
        self.to_core_descriptors = Crossing(LINK_TO_CORE_CYCLES * self.core_period)
        self.to_link_words = Crossing(CORE_TO_LINK_CYCLES * LINK_PERIOD_TICKS)
        self.to_link_slots = Crossing(CORE_TO_LINK_CYCLES * LINK_PERIOD_TICKS)
        self.table_writes = deque()
        self.pending_half = None

    def run(self, fpga, stop, limit_link_cycles=1_000_000):
        next_core = self.core_cycle * self.core_period
        next_link = self.link_cycle * LINK_PERIOD_TICKS
        while not stop(self):
            if self.link_cycle >= limit_link_cycles:
                raise RuntimeError("run limit reached")
            if next_link <= next_core:
                self.time = next_link
                valid, word = fpga.cycle(self.credit_out)
                self.credit_out = self.link_step(valid, word)
                next_link += LINK_PERIOD_TICKS
            else:
                self.time = next_core
                self.core_step()
                next_core += self.core_period

    def link_step(self, valid, word):
        for channel, count in self.to_link_words.receive(self.time):
            self.credits.words_taken(channel, count - self.released_at_link[channel])
            self.released_at_link[channel] = count
        for channel in self.to_link_slots.receive(self.time):
            self.credits.descriptor_taken(channel)
            self.freed_slots_at_link[channel] += 1

        events = self.receiver.cycle(valid, word)
        if events.restart:
            self.credits.restart_seen = True
        if events.write:
            channel, index, value = events.write
            if self.written[channel] - self.released_at_link[channel] >= self.buffer_words:
                self._overflow_at_link()
            else:
                self.buffers[channel][index % self.buffer_words] = value
                self.written[channel] = index + 1
                self.to_core_words.send(self.time, (channel, index + 1))
        if events.descriptor:
            channel, _ = events.descriptor
            if self.queued_descriptors[channel] - self.freed_slots_at_link[channel] >= TABLE_SLOTS:
                self._overflow_at_link()
            else:
                self.queued_descriptors[channel] += 1
                self.to_core_descriptors.send(self.time, events.descriptor)

        self.link_cycle += 1
        return self.credits.cycle()

    def core_step(self):
        now = self.core_cycle
        for channel, count in self.to_core_words.receive(self.time):
            self.words_ready[channel] = count
        self.table_writes.extend(self.to_core_descriptors.receive(self.time))

        # Table write first, then the fetch read
        write_busy = bool(self.table_writes)
        if write_busy:
            channel, descriptor = self.table_writes.popleft()
            if not self.fetch.queue(channel, descriptor):
                self._overflow_at_core(now)
        picked = self.fetch.cycle(now, write_busy)
        if picked is not None:
            self.to_link_slots.send(self.time, picked)

        trigger = any(edge + TRIGGER_TO_CHANNEL_CYCLES == now for edge in self.trigger_sample_edges)
        pairs = []
        shown_any = False
        depth = self.buffer_words
        for channel, unit in enumerate(self.channels):
            buffer = self.buffers[channel]
            ui0, ui1, shown0, shown1 = unit.cycle(
                self.words_ready[channel],
                lambda index, buffer=buffer: buffer[index % depth], trigger)
            if shown0:
                self.shown[channel].append(ui0)
            if shown1:
                self.shown[channel].append(ui1)
            shown_any = shown_any or shown0 or shown1
            pairs.append((ui0, ui1))
            released = unit.released_words()
            if released != self.released_sent[channel]:
                self.released_sent[channel] = released
                self.to_link_words.send(self.time, (channel, released))
        self._pack(now, pairs, shown_any)
        self.core_cycle += 1

    def _pack(self, now, pairs, shown):
        if now % 2 == self.first_half_parity:
            self.pending_half = (now, pairs, shown)
            return
        if self.pending_half is None:
            return
        first_cycle, first, first_shown = self.pending_half
        self.pending_half = None
        self.ser_words.append({
            "edge": first_cycle + WORD_LAUNCH_DELAY,
            "first_cycle": first_cycle,
            "data": pack_ser_word(first, pairs),
            "valid": first_shown or shown,
        })

    # Overflow stop

    def _overflow_at_link(self):
        toggle_time = self.time + LINK_PERIOD_TICKS
        first_sample = toggle_time // self.core_period + 1
        self._stop(self.time // self.core_period, first_sample + SYNC_STAGES + 1)

    def _overflow_at_core(self, now):
        self._stop(now, now + 1)

    def _stop(self, written_edge, stop_edge):
        self.overflow = True

        # A second overflow changes nothing more
        if self.stops and self.stops[-1]["end"] is None:
            return

        # Take the first word launched after the stop register is set
        launch = stop_edge + 1
        if launch % 2 != (self.first_half_parity + WORD_LAUNCH_DELAY) % 2:
            launch += 1
        self.stops.append({"written": written_edge, "set": stop_edge, "launch": launch, "end": None})

    def stopped_at(self, edge):
        return any(item["launch"] <= edge and (item["end"] is None or edge < item["end"])
                   for item in self.stops)

    def stop_register_set(self):
        return any(item["set"] < self.core_cycle and item["end"] is None for item in self.stops)

    # Registers. A write loads its register on the next core edge, and a read
    # samples the registers on that edge, so it returns their values after the
    # last edge run.

    def chip_reset(self):
        self.mute_writes.append((self.core_cycle, False))
        self.datapath_reset()

    def write_control(self, value):
        # The model's datapath reset ends in the step that starts it, so bit 0
        # acts as a pulse and reads back 0
        self.mute_writes.append((self.core_cycle, bool(value & CONTROL_MUTE)))
        if value & CONTROL_DATAPATH_RESET:
            self.datapath_reset()

    def read_control(self):
        return CONTROL_MUTE if self.muted_after(self.core_cycle - 1) else 0

    def read_link_state(self):
        # Bits 0 and 1 without their crossing to the core clock, which the
        # model leaves out
        value = LINK_STATE_LINK_READY
        if self.receiver.restart_seen:
            value |= LINK_STATE_RESTART_SEEN
        if self.stop_register_set():
            value |= LINK_STATE_STOPPED
        return value

    def read_fill(self, channel):
        return self.words_ready[channel] - self.channels[channel].released_words()

    def muted_after(self, edge):
        for write_edge, value in reversed(self.mute_writes):
            if write_edge <= edge:
                return value
        return False

    def pin_words(self):
        # The stop word register takes MUTE on the edge before a word's launch,
        # so a word shows the value loaded two or more edges before it
        words = []
        for word in self.ser_words:
            if self.stopped_at(word["edge"]) or self.muted_after(word["edge"] - 2):
                word = dict(word, data=0, valid=False)
            words.append(word)
        return words

    def idle(self):
        if any(unit.active() or unit.lookahead for unit in self.channels):
            return False
        if any(self.fetch.table) or self.fetch.in_flight or self.table_writes:
            return False
        return not self.to_core_descriptors.items and not self.to_core_words.items

    def credits_settled(self):
        if self.to_link_words.items or self.to_link_slots.items:
            return False
        return not any(self.credits.data_credits + self.credits.descriptor_credits)


# FPGA side of the link, playing by the credit rules

class FpgaSource:

    def __init__(self, bursts, buffer_words=BUFFER_WORDS, word_interval=1):
        # bursts[channel] is a list of (descriptors, bits) in play order, and
        # word_interval is the fewest link cycles from one word to the next
        if word_interval - 1 > MAX_PAUSE_CYCLES:
            raise ValueError(f"a word interval of {word_interval} pauses frames past {MAX_PAUSE_CYCLES} cycles")
        self.bursts = bursts
        self.buffer_words = buffer_words
        self.word_interval = word_interval
        self.quiet_cycles = 0
        self.state = "wait_marker"
        self.low_cycles = 0
        self.frame = deque()
        self.markers_seen = 0
        self.restarts = 0
        self.since_restart = RESTART_HOLD_CYCLES + 1
        self.next_channel = 0
        self.restart()

    def restart(self):
        self.word_credit = [self.buffer_words] * CHANNELS
        self.slot_credit = [TABLE_SLOTS] * CHANNELS
        self.descriptors = [deque(item for burst in self.bursts.get(channel, [])
                                  for item in burst[0]) for channel in range(CHANNELS)]
        self.chunks = [deque(self._chunks(self.bursts.get(channel, []))) for channel in range(CHANNELS)]
        self.stream_bits = [0] * CHANNELS

    @staticmethod
    def _chunks(bursts):
        for _, bits in bursts:
            for start in range(0, len(bits), MAX_FRAME_BITS):
                end = start + MAX_FRAME_BITS
                yield bits[start:end], end >= len(bits)

    def done(self):
        return self.state == "send" and not self.frame and \
            not any(self.descriptors) and not any(self.chunks)

    def cycle(self, credit):
        valid, channel, kind = credit
        if valid and kind:
            self.slot_credit[channel] += 1
        elif valid:
            self.word_credit[channel] += WORDS_PER_DATA_CREDIT

        # A marker stops every frame and starts the restart sequence. Markers
        # that come while a restart is in progress belong to it.
        self.since_restart += 1
        restarting = self.state == "gap" or self.since_restart <= RESTART_HOLD_CYCLES
        if not valid and kind:
            self.markers_seen += 1
            if not restarting:
                self.state = "gap"
                self.low_cycles = 0
                self.frame.clear()

        if self.state == "gap":
            self.low_cycles += 1
            if self.low_cycles > GAP_CYCLES:
                self.state = "send"
                self.restart()
                self.quiet_cycles = 0
                self.since_restart = 0
                self.restarts += 1
                return (1, restart_frame()[0])
            return (0, 0)

        if self.state != "send":
            return (0, 0)

        # Hold the pace, then pick the next frame by the credits of this cycle
        self.quiet_cycles += 1
        if self.quiet_cycles < self.word_interval:
            return (0, 0)
        if not self.frame:
            self._next_frame()
        if self.frame:
            self.quiet_cycles = 0
            return (1, self.frame.popleft())
        return (0, 0)

    def _next_frame(self):
        for offset in range(CHANNELS):
            channel = (self.next_channel + offset) % CHANNELS
            if self.descriptors[channel] and self.slot_credit[channel]:
                self.slot_credit[channel] -= 1
                self.frame.extend(descriptor_frame(channel, self.descriptors[channel].popleft()))
            elif self.chunks[channel]:
                bits, flush = self.chunks[channel][0]
                cost = frame_cost(self.stream_bits[channel], len(bits), flush)
                if cost > self.word_credit[channel]:
                    continue
                self.chunks[channel].popleft()
                self.word_credit[channel] -= cost
                self.stream_bits[channel] += len(bits)
                if flush:
                    self.stream_bits[channel] = next_word_boundary(self.stream_bits[channel])
                self.frame.extend(data_frame(channel, bits, flush))
            else:
                continue
            self.next_channel = (channel + 1) % CHANNELS
            return
