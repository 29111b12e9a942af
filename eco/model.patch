diff -ru a/model/pg_model.py b/model/pg_model.py
--- a/model/pg_model.py
+++ b/model/pg_model.py
@@ -48,6 +48,14 @@
 CORE_PERIOD_TICKS = 80
 LINK_PERIOD_TICKS = 110
 
+# Overflow stop. A link-side overflow is registered on the edge that writes
+# the word and toggles a flag on the next link edge. Two core registers
+# synchronize the flag, a third turns it into a pulse and a fourth holds the
+# stop, which the table's own overflow register also sets. The first word
+# launched after the stop register is set shows 0.
+SYNC_STAGES = 2
+STOP_LATENCY_LIMIT = 8
+
 
 # Resampling rule
 
@@ -551,9 +559,14 @@
         self.link_cycle = 0
         self.time = 0
         self.credit_out = (0, 0, 0)
+        self.stops = []
         self.datapath_reset()
 
     def datapath_reset(self):
+        # The reset ends a stop, and loses one that has not reached the pins yet
+        if self.stops and self.stops[-1]["end"] is None:
+            self.stops[-1]["end"] = self.core_cycle
+
         self.receiver = LinkReceiver()
         self.credits = CreditReturn()
         self.channels = [Channel(self.lookahead) for _ in range(CHANNELS)]
@@ -603,7 +616,7 @@
         if events.write:
             channel, index, value = events.write
             if self.written[channel] - self.released_at_link[channel] >= BUFFER_WORDS:
-                self.overflow = True
+                self._overflow_at_link()
             else:
                 self.buffers[channel][index % BUFFER_WORDS] = value
                 self.written[channel] = index + 1
@@ -611,7 +624,7 @@
         if events.descriptor:
             channel, _ = events.descriptor
             if self.queued_descriptors[channel] - self.freed_slots_at_link[channel] >= TABLE_SLOTS:
-                self.overflow = True
+                self._overflow_at_link()
             else:
                 self.queued_descriptors[channel] += 1
                 self.to_core_descriptors.send(self.time, events.descriptor)
@@ -630,7 +643,7 @@
         if write_busy:
             channel, descriptor = self.table_writes.popleft()
             if not self.fetch.queue(channel, descriptor):
-                self.overflow = True
+                self._overflow_at_core(now)
         picked = self.fetch.cycle(now, write_busy)
         if picked is not None:
             self.to_link_slots.send(self.time, picked)
@@ -671,6 +684,41 @@
             "valid": first_shown or shown,
         })
 
+    # Overflow stop
+
+    def _overflow_at_link(self):
+        toggle_time = self.time + LINK_PERIOD_TICKS
+        first_sample = toggle_time // CORE_PERIOD_TICKS + 1
+        self._stop(self.time // CORE_PERIOD_TICKS, first_sample + SYNC_STAGES + 1)
+
+    def _overflow_at_core(self, now):
+        self._stop(now, now + 1)
+
+    def _stop(self, written_edge, stop_edge):
+        self.overflow = True
+
+        # A second overflow changes nothing more
+        if self.stops and self.stops[-1]["end"] is None:
+            return
+
+        # Take the first word launched after the stop register is set
+        launch = stop_edge + 1
+        if launch % 2 != (self.first_half_parity + WORD_LAUNCH_DELAY) % 2:
+            launch += 1
+        self.stops.append({"written": written_edge, "launch": launch, "end": None})
+
+    def stopped_at(self, edge):
+        return any(item["launch"] <= edge and (item["end"] is None or edge < item["end"])
+                   for item in self.stops)
+
+    def pin_words(self):
+        words = []
+        for word in self.ser_words:
+            if self.stopped_at(word["edge"]):
+                word = dict(word, data=0, valid=False)
+            words.append(word)
+        return words
+
     def idle(self):
         if any(unit.active() or unit.lookahead for unit in self.channels):
             return False
diff -ru a/model/test_pg_model.py b/model/test_pg_model.py
--- a/model/test_pg_model.py
+++ b/model/test_pg_model.py
@@ -495,3 +495,151 @@
           f"run {lookahead} underruns {past}")
     assert sum(absorbed) == 0
     assert sum(past) > 0
+
+
+# Overflow stop
+
+def link_stop_latency(link_cycle, parity):
+    chip = model.PatternChip(first_half_parity=parity)
+    chip.time = link_cycle * model.LINK_PERIOD_TICKS
+    chip._overflow_at_link()
+    stop = chip.stops[0]
+    return stop["launch"] - stop["written"]
+
+
+def test_stop_latency_from_a_link_write_over_all_phases():
+    # Eight link cycles make one whole beat against eleven core cycles
+    latencies = {}
+    for parity in (0, 1):
+        for link_cycle in range(1, 17):
+            latencies[parity, link_cycle] = link_stop_latency(link_cycle, parity)
+    print(f"link-side stop latencies: {sorted(set(latencies.values()))}")
+    assert set(latencies.values()) == {6, 7, 8}
+    assert max(latencies.values()) <= model.STOP_LATENCY_LIMIT
+
+
+def test_stop_latency_from_the_table_taking_a_descriptor():
+    latencies = set()
+    for parity in (0, 1):
+        for now in range(4, 8):
+            chip = model.PatternChip(first_half_parity=parity)
+            chip.core_cycle = now
+            chip.time = now * model.CORE_PERIOD_TICKS
+            for _ in range(model.TABLE_SLOTS):
+                chip.fetch.queue(3, Descriptor(HALF, 8))
+            chip.table_writes.append((3, Descriptor(HALF, 8)))
+            chip.core_step()
+            assert chip.overflow
+            stop = chip.stops[0]
+            assert stop["written"] == now
+            latencies.add(stop["launch"] - now)
+    print(f"table-side stop latencies: {sorted(latencies)}")
+    assert latencies == {2, 3}
+
+
+def test_overflow_still_crossing_is_lost_with_the_reset():
+    chip = model.PatternChip()
+    chip.time = 5 * model.LINK_PERIOD_TICKS
+    chip.core_cycle = chip.time // model.CORE_PERIOD_TICKS + 1
+    chip._overflow_at_link()
+    chip.datapath_reset()
+    assert not any(chip.stopped_at(edge) for edge in range(chip.core_cycle, chip.core_cycle + 50))
+
+
+def traffic_bursts(generator, channels, segments=12):
+    bursts = {}
+    for channel in channels:
+        items = [Descriptor(generator.randint(HALF // 2, 3 * HALF // 2), 512) for _ in range(segments)]
+        items.append(Descriptor(HALF, 512, last=True))
+        bursts[channel] = [(items, generator.choices([0, 1], k=model.burst_bit_count(items)))]
+    return bursts
+
+
+def test_buffer_overflow_stops_the_pins_until_the_datapath_reset():
+    generator = random.Random(21)
+    bursts = traffic_bursts(generator, range(4))
+
+    # Leave channel 5 without a descriptor. Its buffer fills to 252 words, and a 12-word frame won't fit the rest.
+    bursts[5] = [([], [1] * (model.BUFFER_WORDS + 40) * model.WORD_BITS)]
+    chip = model.PatternChip()
+    fpga = model.FpgaSource(bursts)
+    chip.run(fpga, lambda unit: fpga.word_credit[5] < 12
+             and unit.written[5] == model.BUFFER_WORDS - fpga.word_credit[5])
+    assert all(chip.channels[channel].mode == "playing" for channel in range(4))
+    assert not chip.stops
+
+    # Give the FPGA a credit error of one frame for channel 5
+    fpga.word_credit[5] += 12
+    chip.run(fpga, lambda unit: unit.stops and unit.core_cycle > unit.stops[0]["launch"] + 400)
+    stop = chip.stops[0]
+    latency = stop["launch"] - stop["written"]
+    print(f"buffer overflow written after core edge {stop['written']}, stop from edge {stop['launch']}: {latency} cycles")
+    assert 6 <= latency <= 8
+
+    # The first word without ser_valid is the stop, and every later one is 0
+    pins = chip.pin_words()
+    after = [word for word in pins if word["edge"] > stop["written"]]
+    first_stopped = next(word for word in after if not word["valid"])
+    assert first_stopped["edge"] == stop["launch"]
+    assert all(word["valid"] for word in after if word["edge"] < stop["launch"])
+    assert all(word["data"] == 0 and not word["valid"] for word in after if word["edge"] >= stop["launch"])
+
+    # The channels play on, unseen, and a second overflow changes nothing
+    assert any(word["valid"] for word in chip.ser_words if word["edge"] >= stop["launch"])
+    shown = len(chip.shown[0])
+    fpga.word_credit[5] += 12
+    chip.run(fpga, lambda unit: len(unit.shown[0]) > shown + 200)
+    assert len(chip.stops) == 1
+    assert chip.stopped_at(chip.core_cycle - 1)
+
+    # The datapath reset ends the stop, and the streams show again from their first bits
+    chip.datapath_reset()
+    reset_edge = chip.core_cycle
+    shown_before = [len(chip.shown[channel]) for channel in range(4)]
+    expected = {channel: [bits[index] for index in model.play_order(items)]
+                for channel, ((items, bits),) in bursts.items() if channel < 4}
+    chip.run(fpga, lambda unit: all(len(unit.shown[channel]) - shown_before[channel] >= len(expected[channel])
+                                    for channel in range(4)))
+    for channel in range(4):
+        assert chip.shown[channel][shown_before[channel]:] == expected[channel]
+    assert chip.stops[0]["end"] == reset_edge
+    later = [word for word in chip.pin_words() if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
+    assert any(word["valid"] for word in later)
+    assert later == [word for word in chip.ser_words if word["edge"] >= reset_edge + model.WORD_LAUNCH_DELAY]
+
+
+def test_descriptor_past_a_full_ring_stops_the_pins():
+    generator = random.Random(23)
+    bursts = traffic_bursts(generator, (0, 1, 4))
+
+    # Channel 2 arms and then holds more descriptors than its lookahead and ring take
+    items = [Descriptor(HALF, 40, trigger=True)]
+    items += [Descriptor(HALF, generator.randint(40, 80)) for _ in range(43)]
+    items.append(Descriptor(HALF, 40, last=True))
+    bursts[2] = [(items, generator.choices([0, 1], k=model.burst_bit_count(items)))]
+    chip = model.PatternChip()
+    fpga = model.FpgaSource(bursts)
+    armed = chip.channels[2]
+    chip.run(fpga, lambda unit: len(armed.lookahead) == armed.capacity and len(unit.fetch.table[2]) == model.TABLE_SLOTS
+             and unit.freed_slots_at_link[2] == armed.capacity + 1 and len(unit.shown[0]) > 200)
+    assert armed.mode == "armed" and fpga.slot_credit[2] == 0
+    assert not chip.stops
+
+    # The FPGA sends its next descriptor, which the chip drops
+    dropped = items[chip.queued_descriptors[2]]
+    fpga.slot_credit[2] += 1
+    chip.run(fpga, lambda unit: unit.stops and unit.core_cycle > unit.stops[0]["launch"] + 20)
+    stop = chip.stops[0]
+    latency = stop["launch"] - stop["written"]
+    print(f"descriptor overflow written after core edge {stop['written']}, stop from edge {stop['launch']}: {latency} cycles")
+    assert 6 <= latency <= 8
+
+    # A trigger while stopped starts the armed channel, whose slots come back as credits
+    chip.trigger_sample_edges.append(chip.core_cycle + 2)
+    chip.run(fpga, lambda unit: unit.channels[2].mode == "idle" and not unit.fetch.table[2]
+             and unit.credits_settled())
+    last_cycle = chip.link_cycle + 2
+    chip.run(fpga, lambda unit: unit.link_cycle >= last_cycle)
+    assert fpga.slot_credit[2] == model.TABLE_SLOTS
+    assert len(chip.shown[2]) == sum(item.length for item in items) - dropped.length
+    assert all(word["data"] == 0 and not word["valid"] for word in chip.pin_words() if word["edge"] >= stop["launch"])
