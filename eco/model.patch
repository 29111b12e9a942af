diff -ruN a/model/pg_model.py b/model/pg_model.py
--- a/model/pg_model.py
+++ b/model/pg_model.py
@@ -56,6 +56,14 @@
 SYNC_STAGES = 2
 STOP_LATENCY_LIMIT = 8
 
+# Register bits that the model keeps. CONTROL.MUTE and LINK_STATE.STOPPED
+# are release 2.2's.
+CONTROL_DATAPATH_RESET = 1 << 0
+CONTROL_MUTE = 1 << 1
+LINK_STATE_RESTART_SEEN = 1 << 0
+LINK_STATE_LINK_READY = 1 << 1
+LINK_STATE_STOPPED = 1 << 2
+
 
 # Resampling rule
 
@@ -560,6 +568,7 @@
         self.time = 0
         self.credit_out = (0, 0, 0)
         self.stops = []
+        self.mute_writes = []
         self.datapath_reset()
 
     def datapath_reset(self):
@@ -705,16 +714,55 @@
         launch = stop_edge + 1
         if launch % 2 != (self.first_half_parity + WORD_LAUNCH_DELAY) % 2:
             launch += 1
-        self.stops.append({"written": written_edge, "launch": launch, "end": None})
+        self.stops.append({"written": written_edge, "set": stop_edge, "launch": launch, "end": None})
 
     def stopped_at(self, edge):
         return any(item["launch"] <= edge and (item["end"] is None or edge < item["end"])
                    for item in self.stops)
 
+    def stop_register_set(self):
+        return any(item["set"] < self.core_cycle and item["end"] is None for item in self.stops)
+
+    # Registers. A write loads its register on the next core edge, and a read
+    # samples the registers on that edge, so it returns their values after the
+    # last edge run.
+
+    def chip_reset(self):
+        self.mute_writes.append((self.core_cycle, False))
+        self.datapath_reset()
+
+    def write_control(self, value):
+        # The model's datapath reset ends in the step that starts it, so bit 0
+        # acts as a pulse and reads back 0
+        self.mute_writes.append((self.core_cycle, bool(value & CONTROL_MUTE)))
+        if value & CONTROL_DATAPATH_RESET:
+            self.datapath_reset()
+
+    def read_control(self):
+        return CONTROL_MUTE if self.muted_after(self.core_cycle - 1) else 0
+
+    def read_link_state(self):
+        # Bits 0 and 1 without their crossing to the core clock, which the
+        # model leaves out
+        value = LINK_STATE_LINK_READY
+        if self.receiver.restart_seen:
+            value |= LINK_STATE_RESTART_SEEN
+        if self.stop_register_set():
+            value |= LINK_STATE_STOPPED
+        return value
+
+    def muted_after(self, edge):
+        for write_edge, value in reversed(self.mute_writes):
+            if write_edge <= edge:
+                return value
+        return False
+
     def pin_words(self):
+        # The stop word register takes MUTE on the edge before a word's launch,
+        # so a word shows the value loaded two or more edges before it
         words = []
         for word in self.ser_words:
-            if self.stopped_at(word["edge"]):
+            if self.stopped_at(word["edge"]) or self.muted_after(word["edge"] - 2):
                 word = dict(word, data=0, valid=False)
             words.append(word)
         return words
diff -ruN a/model/test_pg_model.py b/model/test_pg_model.py
--- a/model/test_pg_model.py
+++ b/model/test_pg_model.py
@@ -643,3 +643,260 @@
     assert fpga.slot_credit[2] == model.TABLE_SLOTS
     assert len(chip.shown[2]) == sum(item.length for item in items) - dropped.length
     assert all(word["data"] == 0 and not word["valid"] for word in chip.pin_words() if word["edge"] >= stop["launch"])
+
+
+# Mute and the stop bit
+
+MUTED = {"data": 0, "valid": False}
+
+
+def pins_of(word):
+    return {"data": word["data"], "valid": word["valid"]}
+
+
+def playing_chip(parity=0, bits=20000):
+    segment = [Descriptor(STEP_ONE, bits, last=True)]
+    chip = model.PatternChip(first_half_parity=parity)
+    fpga = model.FpgaSource({0: [(segment, [1] * bits)]})
+    chip.run(fpga, lambda unit: len(unit.shown[0]) > 64)
+    return chip, fpga
+
+
+def run_to(chip, fpga, edge):
+    chip.run(fpga, lambda unit: unit.core_cycle >= edge)
+
+
+def first_change(chip, after, muted):
+    return next(word["edge"] for word in chip.pin_words()
+                if word["edge"] > after and (pins_of(word) == MUTED) == muted)
+
+
+def test_mute_starts_and_ends_on_a_word_two_or_three_edges_after_the_write():
+    starts = set()
+    ends = set()
+    for parity in (0, 1):
+        for offset in range(4):
+            chip, fpga = playing_chip(parity)
+            mute_edge = chip.core_cycle + offset
+            run_to(chip, fpga, mute_edge)
+            chip.write_control(model.CONTROL_MUTE)
+            clear_edge = mute_edge + 21 + offset
+            run_to(chip, fpga, clear_edge)
+            chip.write_control(0)
+            run_to(chip, fpga, clear_edge + 20)
+
+            first_muted = first_change(chip, mute_edge, muted=True)
+            first_shown = first_change(chip, clear_edge, muted=False)
+            print(f"parity {parity} offset {offset}: first muted word {first_muted - mute_edge} edges "
+                  f"after the write, first unmuted {first_shown - clear_edge}")
+            starts.add(first_muted - mute_edge)
+            ends.add(first_shown - clear_edge)
+
+            # Whole words only: every word between the two is muted, every other one is as played
+            for word, played in zip(chip.pin_words(), chip.ser_words):
+                if first_muted <= word["edge"] < first_shown:
+                    assert pins_of(word) == MUTED
+                else:
+                    assert word == played
+                if mute_edge - 8 <= word["edge"] < clear_edge + 20:
+                    assert played["valid"] and played["data"] & 0xF == 0xF
+    assert starts == ends == {2, 3}
+
+
+def twin_runs(mute_from, mute_to, trigger_edge, late_descriptor_edge):
+    generator = random.Random(31)
+    bursts = traffic_bursts(generator, range(4))
+
+    # Channel 6 starts on a trigger while muted, and channel 5 underruns
+    # until its second descriptor comes, also while muted
+    armed = [Descriptor(HALF, 64, trigger=True, last=True)]
+    bursts[6] = [(armed, generator.choices([0, 1], k=model.burst_bit_count(armed)))]
+    stalled = [Descriptor(STEP_ONE, 512), Descriptor(STEP_ONE, 256, last=True)]
+    bursts[5] = [(stalled, generator.choices([0, 1], k=model.burst_bit_count(stalled)))]
+
+    runs = []
+    for muted in (False, True):
+        chip = model.PatternChip()
+        fpga = model.FpgaSource({**bursts, 5: [(stalled[:1], bursts[5][0][1])]})
+        chip.trigger_sample_edges.append(trigger_edge)
+        snapshots = []
+        for edge, action in ((mute_from, model.CONTROL_MUTE), (late_descriptor_edge, None), (mute_to, 0)):
+            run_to(chip, fpga, edge)
+            if action is None:
+                fpga.descriptors[5].append(stalled[1])
+                continue
+            if muted:
+                chip.write_control(action)
+            snapshots.append({
+                "shown": [len(items) for items in chip.shown],
+                "underrun": [unit.underrun_uis for unit in chip.channels],
+                "active": [unit.active() for unit in chip.channels],
+                "fill": [chip.written[c] - chip.channels[c].released_words() for c in range(model.CHANNELS)],
+                "credits": (list(fpga.word_credit), list(fpga.slot_credit)),
+            })
+        chip.run(fpga, lambda unit: fpga.done() and unit.idle() and unit.credits_settled())
+        last_cycle = chip.link_cycle + 2
+        chip.run(fpga, lambda unit: unit.link_cycle >= last_cycle)
+        runs.append((chip, fpga, snapshots))
+    return runs, bursts
+
+
+def test_mute_gates_only_the_word_and_what_it_hides_is_lost():
+    mute_from, mute_to = 1500, 2300
+    ((plain, plain_fpga, plain_states), (muted, muted_fpga, muted_states)), bursts = \
+        twin_runs(mute_from, mute_to, trigger_edge=1800, late_descriptor_edge=1900)
+    assert muted.read_control() == 0
+
+    # Fill, credits, underruns and channel states match the unmuted chip at both writes
+    assert muted_states == plain_states
+    before, after = muted_states
+    assert all(before["active"][:4])
+    assert before["shown"][6] == 0 < after["shown"][6]
+    assert after["underrun"][5] > before["underrun"][5] and after["shown"][5] > before["shown"][5]
+    print(f"muted from edge {mute_from} to {mute_to}: UIs played meanwhile "
+          f"{[end - start for start, end in zip(before['shown'], after['shown'])]}, underrun UIs "
+          f"{[end - start for start, end in zip(before['underrun'], after['underrun'])]}")
+
+    # Every UI plays as unmuted, and every credit comes back
+    assert muted.shown == plain.shown
+    for channel, ((items, bits),) in bursts.items():
+        assert muted.shown[channel] == [bits[index] for index in model.play_order(items)]
+    assert [unit.underrun_uis for unit in muted.channels] == [unit.underrun_uis for unit in plain.channels]
+    assert (muted_fpga.word_credit, muted_fpga.slot_credit) == (plain_fpga.word_credit, plain_fpga.slot_credit)
+    assert all(slots == model.TABLE_SLOTS for slots in muted_fpga.slot_credit)
+    assert muted.ser_words == plain.ser_words
+    assert not muted.stops and muted.read_link_state() & model.LINK_STATE_STOPPED == 0
+
+    # The pins lose the muted words and resume with the words then due
+    lost = 0
+    for word, played in zip(muted.pin_words(), plain.pin_words()):
+        if mute_from + 3 < word["edge"] < mute_to + 2:
+            assert pins_of(word) == MUTED
+            lost += played["valid"]
+        elif word["edge"] < mute_from + 2 or word["edge"] > mute_to + 3:
+            assert word == played
+    assert lost > 300
+
+
+def test_mute_is_kept_by_a_datapath_reset_and_cleared_by_rst_n():
+    chip, fpga = playing_chip()
+
+    # A read in the write's own cycle returns the value before it
+    chip.write_control(model.CONTROL_MUTE)
+    assert chip.read_control() == 0
+    run_to(chip, fpga, chip.core_cycle + 1)
+    assert chip.read_control() == model.CONTROL_MUTE
+
+    # Kept through a datapath reset, so the restarted stream plays unseen
+    reset_edge = chip.core_cycle
+    chip.datapath_reset()
+    shown = len(chip.shown[0])
+    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
+    assert chip.read_control() == model.CONTROL_MUTE
+    after = [word for word in chip.pin_words() if word["edge"] >= reset_edge]
+    assert all(pins_of(word) == MUTED for word in after)
+    assert sum(word["valid"] for word in chip.ser_words if word["edge"] >= reset_edge) > 50
+
+    # A datapath reset written with MUTE keeps it, one written without clears it
+    chip.write_control(model.CONTROL_DATAPATH_RESET | model.CONTROL_MUTE)
+    run_to(chip, fpga, chip.core_cycle + 1)
+    assert chip.read_control() == model.CONTROL_MUTE
+    chip.write_control(model.CONTROL_MUTE)
+    reset_edge = chip.core_cycle
+    chip.write_control(model.CONTROL_DATAPATH_RESET)
+    run_to(chip, fpga, chip.core_cycle + 1)
+    assert chip.read_control() == 0
+    chip.write_control(0)
+    shown = len(chip.shown[0])
+    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
+    assert chip.read_control() == 0
+    shown_again = [word for word in chip.pin_words() if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
+    assert any(word["valid"] for word in shown_again)
+    assert shown_again == [word for word in chip.ser_words if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
+
+    # rst_n clears it
+    chip.write_control(model.CONTROL_MUTE)
+    run_to(chip, fpga, chip.core_cycle + 10)
+    reset_edge = chip.core_cycle
+    chip.chip_reset()
+    shown = len(chip.shown[0])
+    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
+    assert chip.read_control() == 0
+    shown_again = [word for word in chip.pin_words() if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
+    assert any(word["valid"] for word in shown_again)
+    assert shown_again == [word for word in chip.ser_words if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
+
+
+def stopped_bit(chip):
+    return chip.read_link_state() & model.LINK_STATE_STOPPED
+
+
+def test_stopped_reads_the_stop_register_from_its_edge_to_the_datapath_reset():
+    chip = model.PatternChip()
+
+    # MUTE alone never sets it
+    chip.write_control(model.CONTROL_MUTE)
+    for now in range(4):
+        chip.time = now * model.CORE_PERIOD_TICKS
+        chip.core_step()
+        assert not stopped_bit(chip)
+    assert chip.read_control() == model.CONTROL_MUTE
+
+    # A table overflow sets the stop register one edge after the table's own
+    now = chip.core_cycle
+    for _ in range(model.TABLE_SLOTS):
+        chip.fetch.queue(3, Descriptor(HALF, 8))
+    chip.table_writes.append((3, Descriptor(HALF, 8)))
+    readings = []
+    for edge in range(now, now + 6):
+        chip.time = edge * model.CORE_PERIOD_TICKS
+        chip.core_step()
+        readings.append(stopped_bit(chip))
+    assert chip.stops[0]["written"] == now
+    assert readings == [0, model.LINK_STATE_STOPPED, *[model.LINK_STATE_STOPPED] * 4]
+
+    # Clearing MUTE leaves it, and the datapath reset clears it at once
+    chip.write_control(0)
+    assert stopped_bit(chip)
+    chip.datapath_reset()
+    assert chip.read_link_state() == model.LINK_STATE_LINK_READY
+
+
+def test_mute_and_stop_combine_as_an_or():
+    # Mute during the stop, cleared while still stopped. The stop is set as a
+    # table overflow on the last edge run would set it.
+    chip, fpga = playing_chip()
+    chip._overflow_at_core(chip.core_cycle - 1)
+    stop = chip.stops[0]
+    run_to(chip, fpga, chip.core_cycle + 30)
+    chip.write_control(model.CONTROL_MUTE)
+    run_to(chip, fpga, chip.core_cycle + 30)
+    chip.write_control(0)
+    run_to(chip, fpga, chip.core_cycle + 30)
+    assert stopped_bit(chip) and chip.read_control() == 0
+    assert all(pins_of(word) == MUTED for word in chip.pin_words() if word["edge"] >= stop["launch"])
+    assert sum(word["valid"] for word in chip.ser_words if word["edge"] >= stop["launch"]) > 40
+
+    # Mute before the stop, kept through the datapath reset that ends it
+    chip, fpga = playing_chip()
+    mute_edge = chip.core_cycle
+    chip.write_control(model.CONTROL_MUTE)
+    run_to(chip, fpga, chip.core_cycle + 30)
+    chip._overflow_at_core(chip.core_cycle - 1)
+    run_to(chip, fpga, chip.core_cycle + 30)
+    assert stopped_bit(chip)
+    chip.write_control(model.CONTROL_DATAPATH_RESET | model.CONTROL_MUTE)
+    chip.write_control(model.CONTROL_MUTE)
+    assert not stopped_bit(chip)
+    shown = len(chip.shown[0])
+    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
+    assert not stopped_bit(chip)
+    assert all(pins_of(word) == MUTED for word in chip.pin_words() if word["edge"] >= mute_edge + 3)
+
+    # After the stop has ended, clearing MUTE shows the stream again
+    clear_edge = chip.core_cycle
+    chip.write_control(0)
+    run_to(chip, fpga, clear_edge + 40)
+    shown_again = [word for word in chip.pin_words() if word["edge"] >= clear_edge + 4]
+    assert shown_again and all(word["valid"] for word in shown_again)
+    assert shown_again == [word for word in chip.ser_words if word["edge"] >= clear_edge + 4]
