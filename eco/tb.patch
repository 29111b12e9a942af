diff -ru a/tb/pg_chip_tb.sv b/tb/pg_chip_tb.sv
--- a/tb/pg_chip_tb.sv
+++ b/tb/pg_chip_tb.sv
@@ -206,6 +206,25 @@
     longint window_link_cycles;
     longint window_link_busy;
 
+    // Overflow stop
+    localparam int STOP_LATENCY_MIN = 6;
+    localparam int STOP_LATENCY_MAX = 8;
+    int overflow_word_left = -1;
+    int overflow_write_delay;
+    longint overflow_write_cycle = -1;
+    longint overflow_write_edge = -1;
+    bit pins_stopped = 0;
+    bit last_word_valid = 0;
+    bit stop_window = 0;
+    int stop_latencies[$];
+    int stop_markers;
+    longint ser_rises = 0;
+    longint launch_parity = 0;
+    realtime core_edge_time = 0;
+    realtime link_edge_time = 0;
+    longint stop_data_credits[CHANNELS];
+    longint stop_desc_credits[CHANNELS];
+
     // Serializer timing
     realtime ser_change_time;
     bit ser_change_pending = 0;
@@ -257,7 +276,10 @@
         sample_link_valid = link_valid;
     endfunction
 
-    always @(posedge core_clk) core_edges++;
+    always @(posedge core_clk) begin
+        core_edges++;
+        core_edge_time = $realtime;
+    end
 
     always @(posedge irq) irq_rise_edge = core_edges;
 
@@ -587,6 +609,8 @@
                     logic [24:0] entry;
                     entry = inject_q.pop_front();
                     inject_done_cycle = link_cycle + 1;
+                    if (overflow_word_left == 0) overflow_write_cycle = link_cycle + 1 + overflow_write_delay;
+                    if (overflow_word_left >= 0) overflow_word_left--;
                     next_valid = entry[24];
                     next_data = entry[23:0];
                 end else begin
@@ -650,6 +674,7 @@
             return;
         end
         // A marker already on its way when the restart frame arrived is ignored
+        if (marker && stop_window) stop_markers++;
         if (marker) begin
             if (link_cycle > restart_sent_cycle + 32) begin
                 `BENCH_ERROR(("link cycle %0d: restart marker after the restart frame was taken", link_cycle))
@@ -658,6 +683,8 @@
             return;
         end
         if (!sample_valid) return;
+        if (stop_window && sample_kind == 0) stop_data_credits[sample_channel]++;
+        if (stop_window && sample_kind == 1) stop_desc_credits[sample_channel]++;
         if (sample_kind == 0) begin
             data_credit[sample_channel] += 8;
             words_credited[sample_channel] += 8;
@@ -677,6 +704,11 @@
         forever begin
             @(posedge link_clk);
             link_cycle++;
+            link_edge_time = $realtime;
+            if (link_cycle == overflow_write_cycle) begin
+                overflow_write_edge = core_edges;
+                overflow_write_cycle = -1;
+            end
             credit_monitor();
             if (outputs_judged && irq_expect >= 0 && irq !== 1'(irq_expect)) begin
                 if (!irq_wrong) `BENCH_ERROR(("link cycle %0d: irq %b, expected %0d", link_cycle, irq, irq_expect))
@@ -893,6 +925,25 @@
         bit played_known;
         bit unknown;
         launch = core_edges - 1;
+        launch_parity = launch % 2;
+        if (pins_stopped) begin
+            if (data !== 0 || valid !== 0)
+                `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b while playback is stopped, expected 0", launch, data, valid))
+            return;
+        end
+        if (overflow_write_edge >= 0 && launch > overflow_write_edge) begin
+            if (valid === 0) begin
+                note_stop(launch, data);
+                last_word_valid = 0;
+                return;
+            end
+            if (launch - overflow_write_edge > STOP_LATENCY_MAX) begin
+                `BENCH_ERROR(("core cycle %0d: ser_valid still high %0d core cycles after the overflow, expected the stop within %0d",
+                              launch, launch - overflow_write_edge, STOP_LATENCY_MAX))
+                overflow_write_edge = -1;
+            end
+        end
+        last_word_valid = valid === 1;
         if (launch < blank_until) return;
         played_known = 0;
         unknown = 0;
@@ -912,9 +963,26 @@
     endfunction
 
     always @(posedge ser_clk) begin
+        ser_rises++;
         if (outputs_judged && rst_n) check_word(ser_data, ser_valid);
     end
 
+    // Check the first word without ser_valid after an overflow
+    function automatic void note_stop(longint launch, logic [31:0] data);
+        int latency;
+        latency = int'(launch - overflow_write_edge);
+        $display("overflow written after core edge %0d, first stopped word launched at edge %0d: %0d core cycles", overflow_write_edge, launch, latency);
+        if (!last_word_valid)
+            `BENCH_ERROR(("bench: ser_valid was already low before the stop at core cycle %0d, so its latency is not known", launch))
+        if (data !== 0)
+            `BENCH_ERROR(("core cycle %0d: first word without ser_valid after the overflow shows %h, expected 0", launch, data))
+        if (latency < STOP_LATENCY_MIN || latency > STOP_LATENCY_MAX)
+            `BENCH_ERROR(("playback stopped %0d core cycles after the overflow, expected %0d to %0d", latency, STOP_LATENCY_MIN, STOP_LATENCY_MAX))
+        stop_latencies.push_back(latency);
+        overflow_write_edge = -1;
+        pins_stopped = 1;
+    endfunction
+
     // Serializer timing: ser_clk rises 1.5 core periods after the word changes, period two core cycles
     // Wait on the change in a process of its own, since a bare always block here reads as combinational logic.
     // In test mode ser_data[15:0] carry the scan outputs, which change on core_clk edges, so leave them out.
@@ -2345,6 +2413,406 @@
         spi_expect(REG_UNDERRUN_COUNT + 0, 16'hFFFF, "UNDERRUN_COUNT[0] after the playback");
     endtask
 
+    // Overflow stop
+
+    localparam int OVERFLOW_CHANNEL = 5;
+    localparam int UNDERRUN_CHANNEL = 4;
+    localparam int ARMED_CHANNEL = 2;
+
+    // Count the channels that play at the pins
+    function automatic int playing_count(logic [7:0] channels);
+        int count;
+        count = 0;
+        for (int c = 0; c < CHANNELS; c++) if (channels[c] && !lost[c] && cands[c].size() == 1 && cands[c][0].playing) count++;
+        return count;
+    endfunction
+
+    // Start bursts on the other channels. Their UIs keep ser_valid high up to the stop, which marks the
+    // first stopped word.
+    task automatic start_traffic(logic [7:0] channels);
+        longint deadline;
+        for (int c = 0; c < CHANNELS; c++) if (channels[c]) add_burst(c, 8, 200, 400);
+        deadline = core_edges + 3000;
+        while (playing_count(channels) < 4 && core_edges < deadline) wait_core(16);
+        if (playing_count(channels) < 4)
+            `BENCH_ERROR(("only %0d channels show their bursts 3000 core cycles after they were sent", playing_count(channels)))
+    endtask
+
+    // Find the time from a future link edge to the next core edge, and the parity of the core edge before it
+    function automatic real link_edge_phase(longint cycle, output bit odd);
+        realtime t;
+        longint edges_before;
+        t = link_edge_time + real'(cycle - link_cycle) * LINK_PERIOD;
+        edges_before = core_edges + longint'($floor((t - core_edge_time) / core_period));
+        odd = ((edges_before - launch_parity) % 2) != 0;
+        return core_edge_time + real'(edges_before - core_edges + 1) * core_period - t;
+    endfunction
+
+    // Hold the FPGA until the link edge that will write the overflowing word has the wanted phase. Bit 1 of
+    // the case puts that edge in the first third of a core cycle instead of the last, and bit 0 picks the
+    // parity of the core edge before it against the word launches. The stop latency takes its lowest and
+    // highest values among these four cases.
+    task automatic wait_write_phase(int write_offset, int phase_case);
+        longint deadline;
+        real to_core;
+        bit odd;
+        bit early;
+        early = phase_case[1];
+        deadline = link_cycle + 200;
+        fpga_hold = 1;
+        forever begin
+            wait_link(1);
+            #1.0;
+            to_core = link_edge_phase(link_cycle + write_offset, odd);
+            if (frame_q.size() == 0 && odd == phase_case[0] && (early ? to_core > 2.0 * core_period / 3.0 : to_core < core_period / 3.0)) break;
+            if (link_cycle > deadline) begin
+                `BENCH_ERROR(("bench: no link edge of phase case %0d in 200 cycles", phase_case))
+                break;
+            end
+        end
+        $display("overflowing word written %0.3f ns before a core edge, %s word parity", to_core, odd ? "odd" : "even");
+    endtask
+
+    // Send data frames of 384 bits past the credit of channel c. The buffer has room for free_words more
+    // words after the partial word that the chip holds, and the next word overflows.
+    task automatic send_data_past_credit(int c, int frames, int free_words, int phase_case);
+        logic [24:0] words[$];
+        int position;
+        int overflow_entry;
+        position = int'(fpga_bit[c] % 32);
+        overflow_entry = -1;
+        for (int f = 0; f < frames; f++) begin
+            words.push_back({1'b1, header_word(0, c, 0, 384)});
+            for (int w = 0; w < 16; w++) begin
+                position += 24;
+                if (overflow_entry < 0 && position / 32 > free_words) overflow_entry = words.size();
+                words.push_back({1'b1, 24'($urandom)});
+            end
+        end
+        wait_write_phase(2 + overflow_entry + 3, phase_case);
+        overflow_write_delay = 3;
+        overflow_word_left = overflow_entry;
+        foreach (words[i]) inject_q.push_back(words[i]);
+        extra_words[c] += position / 32;
+        fpga_hold = 0;
+    endtask
+
+    // Send one descriptor past the slots of channel c. A pause first empties the descriptor queue.
+    task automatic send_descriptor_past_credit(int c, int phase_case);
+        logic [63:0] d;
+        fpga_hold = 1;
+        wait_link(8);
+        wait_write_phase(2 + 3 + 2, phase_case);
+        d = {13'h0, 1'b0, 1'b0, 24'd64, 25'h080_0000};
+        overflow_write_delay = 2;
+        overflow_word_left = 3;
+        inject_q.push_back({1'b1, header_word(1, c, 0, 0)});
+        inject_q.push_back({1'b1, d[23:0]});
+        inject_q.push_back({1'b1, d[47:24]});
+        inject_q.push_back({1'b1, 8'h00, d[63:48]});
+        extra_descs[c] += 1;
+        fpga_hold = 0;
+    endtask
+
+    task automatic wait_injected();
+        while (inject_q.size() > 0) wait_link(1);
+    endtask
+
+    // Wait until check_word sees the stop
+    task automatic wait_stop();
+        longint deadline;
+        wait_injected();
+        deadline = core_edges + 60;
+        while (!pins_stopped && core_edges < deadline) wait_core(1);
+        if (!pins_stopped) `BENCH_ERROR(("playback not stopped 60 core cycles after the overflow was sent"))
+    endtask
+
+    // Check STATUS.OVERFLOW and irq
+    task automatic check_overflow_status(string when);
+        wait_link(40);
+        irq_expect = 1;
+        spi_expect(REG_STATUS, 16'h0002, $sformatf("STATUS %s", when));
+    endtask
+
+    // Clear STATUS bits
+    task automatic clear_status(logic [15:0] bits);
+        irq_expect = -1;
+        if (bits[2]) spi_write(REG_UNDERRUN_CHANNELS, 16'h00FF);
+        spi_write(REG_STATUS, bits);
+        wait_core(8);
+        irq_expect = 0;
+        spi_expect(REG_STATUS, 16'h0000, "STATUS after clearing");
+    endtask
+
+    // Count credits and markers until the datapath reset
+    function automatic void open_stop_window();
+        for (int c = 0; c < CHANNELS; c++) begin
+            stop_data_credits[c] = 0;
+            stop_desc_credits[c] = 0;
+        end
+        stop_markers = 0;
+        stop_window = 1;
+    endfunction
+
+    // Check that ser_clk runs and no marker comes while stopped
+    task automatic check_stopped_clock(longint first_edge, longint first_rises);
+        longint cycles;
+        longint rises;
+        cycles = core_edges - first_edge;
+        rises = ser_rises - first_rises;
+        $display("while stopped: %0d ser_clk rises in %0d core cycles, %0d restart markers", rises, cycles, stop_markers);
+        if (rises < cycles / 2 - 1 || rises > cycles / 2 + 1)
+            `BENCH_ERROR(("%0d ser_clk rises in %0d core cycles of stopped playback, expected %0d", rises, cycles, cycles / 2))
+        if (stop_markers != 0) `BENCH_ERROR(("%0d restart markers while playback was stopped", stop_markers))
+    endtask
+
+    // End the stop with a datapath reset and restart with new streams
+    task automatic reset_after_stop(bit read_state = 0);
+        progress("datapath reset");
+        stop_window = 0;
+        datapath_reset();
+        if (read_state) begin
+            spi_expect(REG_CONTROL, 16'h0001, "CONTROL during the datapath reset");
+            spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during the datapath reset");
+        end
+        pins_stopped = 0;
+        overflow_write_edge = -1;
+        clear_streams();
+        datapath_release();
+        wait_restart();
+    endtask
+
+    // Play on every channel after the restart. An underrun cycle would show at the pins as a mismatch.
+    task automatic clean_stream();
+        progress("sustained playback on every channel after the restart");
+        for (int c = 0; c < CHANNELS; c++) add_burst(c, 8, 200, 500);
+        wait_streams_done(8000);
+        check_credits_returned();
+        check_fill_empty();
+        spi_expect(REG_STATUS, 16'h0000, "STATUS after the playback");
+    endtask
+
+    // Report the stop latencies
+    function automatic void report_stop_latencies();
+        int highest;
+        int lowest;
+        highest = -1;
+        lowest = 1000;
+        foreach (stop_latencies[i]) begin
+            if (stop_latencies[i] > highest) highest = stop_latencies[i];
+            if (stop_latencies[i] < lowest) lowest = stop_latencies[i];
+        end
+        $display("%0d overflow stops measured, %0d to %0d core cycles", stop_latencies.size(), lowest, highest);
+        if (stop_latencies.size() > 0) $display("FIGURE overflow_stop_cycles %0d", highest);
+    endfunction
+
+    // Hold back the descriptor of channel 5, which fills its buffer, and that of channel 4 with all but
+    // two of its words. Both descriptors go once playback is stopped.
+    task automatic setup_data_overflow();
+        add_segment(OVERFLOW_CHANNEL, 8192, 32'h0100_0000, 0, 1);
+        desc_limit[OVERFLOW_CHANNEL] = 0;
+        add_segment(UNDERRUN_CHANNEL, 4000, 32'h0080_0000, 0, 1);
+        bit_limit[UNDERRUN_CHANNEL] = 64;
+        desc_limit[UNDERRUN_CHANNEL] = 0;
+        desc_early[UNDERRUN_CHANNEL] = 1;
+    endtask
+
+    // Fill the buffer, start the traffic and overflow the buffer
+    task automatic data_overflow(int phase_case);
+        longint deadline;
+        logic [15:0] fill_words;
+        int free_words;
+        logic [7:0] traffic;
+        traffic = 8'hFF & ~(8'(1) << OVERFLOW_CHANNEL) & ~(8'(1) << UNDERRUN_CHANNEL);
+        deadline = link_cycle + 4000;
+        while (!all_sent(OVERFLOW_CHANNEL) && link_cycle < deadline) wait_link(4);
+        wait_link(100);
+        if (!all_sent(OVERFLOW_CHANNEL) || data_credit[OVERFLOW_CHANNEL] != 0)
+            `BENCH_ERROR(("bench: channel %0d sent %0d of %0d bits, credit %0d", OVERFLOW_CHANNEL,
+                          fpga_bit[OVERFLOW_CHANNEL], source_bits[OVERFLOW_CHANNEL].size(), data_credit[OVERFLOW_CHANNEL]))
+
+        // Find the room left. An idle channel takes its first words into its bit window, which frees their
+        // places in the buffer.
+        spi_read(REG_FILL + OVERFLOW_CHANNEL, fill_words);
+        free_words = 256 - int'(fill_words);
+        $display("channel %0d holds %0d words with %0d sent, room for %0d more", OVERFLOW_CHANNEL, fill_words, words_sent[OVERFLOW_CHANNEL], free_words);
+        if (free_words < 0 || free_words > 4)
+            `BENCH_ERROR(("FILL[%0d] reads %0d with its 256 words sent and no descriptor", OVERFLOW_CHANNEL, fill_words))
+        spi_expect(REG_STATUS, 16'h0000, "STATUS before the overflow");
+
+        start_traffic(traffic);
+        send_data_past_credit(OVERFLOW_CHANNEL, 1, free_words, phase_case);
+        if (playing_count(traffic) < 3) `BENCH_ERROR(("only %0d channels show their bursts when the overflow is sent", playing_count(traffic)))
+        wait_stop();
+    endtask
+
+    task automatic test_overflow();
+        logic [15:0] count_before;
+        logic [15:0] count_first;
+        logic [15:0] count_second;
+        logic [15:0] fill_words;
+        logic [15:0] held;
+        longint first_read;
+        longint second_read;
+        longint mark_edge;
+        longint mark_rises;
+        int rise;
+        wait_restart();
+        irq_expect = 0;
+
+        progress($sformatf("channel %0d overflows its buffer during playback on six channels", OVERFLOW_CHANNEL));
+        setup_data_overflow();
+        spi_read(REG_UNDERRUN_COUNT + UNDERRUN_CHANNEL, count_before);
+        irq_expect = -1;
+        data_overflow(0);
+        mark_edge = core_edges;
+        mark_rises = ser_rises;
+        open_stop_window();
+        check_overflow_status("after the overflow");
+        spi_expect(REG_FILL + OVERFLOW_CHANNEL, 16'h0100, $sformatf("FILL[%0d] with its buffer overflowed", OVERFLOW_CHANNEL));
+
+        progress("STATUS.OVERFLOW cleared, then a second overflow, while stopped");
+        clear_status(16'h0002);
+        irq_expect = -1;
+        send_data_past_credit(OVERFLOW_CHANNEL, 1, 0, 1);
+        wait_injected();
+        check_overflow_status("after a second overflow");
+
+        progress("both held channels get their descriptors while stopped");
+        desc_limit[OVERFLOW_CHANNEL] = 1 << 30;
+        desc_limit[UNDERRUN_CHANNEL] = 1 << 30;
+        wait_core(300);
+        held = 16'((1 << OVERFLOW_CHANNEL) | (1 << UNDERRUN_CHANNEL));
+        spi_expect(REG_CHANNEL_ACTIVE, held, "CHANNEL_ACTIVE while stopped", held);
+        spi_read(REG_UNDERRUN_COUNT + UNDERRUN_CHANNEL, count_first);
+        first_read = core_edges;
+        wait_core(400);
+        spi_read(REG_UNDERRUN_COUNT + UNDERRUN_CHANNEL, count_second);
+        second_read = core_edges;
+        rise = int'(count_second) - int'(count_first);
+        $display("UNDERRUN_COUNT[%0d] while stopped: %0d, then %0d after %0d more core cycles", UNDERRUN_CHANNEL, count_first, count_second, second_read - first_read);
+        if (count_first <= count_before)
+            `BENCH_ERROR(("UNDERRUN_COUNT[%0d] reads %0d while stopped, %0d before its channel started", UNDERRUN_CHANNEL, count_first, count_before))
+        if (rise < 2 * int'(second_read - first_read) - 8 || rise > 2 * int'(second_read - first_read) + 8)
+            `BENCH_ERROR(("UNDERRUN_COUNT[%0d] rose by %0d in %0d core cycles of underrun while stopped", UNDERRUN_CHANNEL, rise, second_read - first_read))
+        spi_expect(REG_UNDERRUN_CHANNELS, 16'(1 << UNDERRUN_CHANNEL), "UNDERRUN_CHANNELS while stopped", 16'(1 << UNDERRUN_CHANNEL));
+        spi_expect(REG_STATUS, 16'h0006, "STATUS while stopped with an underrun");
+        spi_read(REG_FILL + OVERFLOW_CHANNEL, fill_words);
+        $display("FILL[%0d] reads %0d while its channel plays", OVERFLOW_CHANNEL, fill_words);
+        if (fill_words >= 256) `BENCH_ERROR(("FILL[%0d] reads %0d while its channel plays", OVERFLOW_CHANNEL, fill_words))
+        $display("while stopped: %0d data and %0d descriptor credits for channel %0d, %0d descriptor credits for channel %0d",
+                 stop_data_credits[OVERFLOW_CHANNEL], stop_desc_credits[OVERFLOW_CHANNEL], OVERFLOW_CHANNEL, stop_desc_credits[UNDERRUN_CHANNEL], UNDERRUN_CHANNEL);
+        if (stop_data_credits[OVERFLOW_CHANNEL] == 0 || stop_desc_credits[OVERFLOW_CHANNEL] != 1 || stop_desc_credits[UNDERRUN_CHANNEL] != 1)
+            `BENCH_ERROR(("credits while stopped: %0d data and %0d descriptor for channel %0d, %0d descriptor for channel %0d; expected data and one descriptor credit each",
+                          stop_data_credits[OVERFLOW_CHANNEL], stop_desc_credits[OVERFLOW_CHANNEL], OVERFLOW_CHANNEL, stop_desc_credits[UNDERRUN_CHANNEL], UNDERRUN_CHANNEL))
+        check_stopped_clock(mark_edge, mark_rises);
+        reset_after_stop(1);
+        spi_expect(REG_STATUS, 16'h0006, "STATUS kept through the datapath reset");
+        clear_status(16'h0006);
+
+        // Run the other three phase cases, the first with OVERFLOW masked from irq
+        for (int phase_case = 1; phase_case < 4; phase_case++) begin
+            progress($sformatf("overflow in phase case %0d", phase_case));
+            setup_data_overflow();
+            if (phase_case == 1) spi_write(REG_IRQ_ENABLE, 16'h000D);
+            irq_expect = phase_case == 1 ? 0 : -1;
+            data_overflow(phase_case);
+            if (phase_case == 1) begin
+                wait_link(40);
+                spi_expect(REG_STATUS, 16'h0002, "STATUS after an overflow masked from irq");
+                irq_expect = -1;
+                spi_write(REG_IRQ_ENABLE, 16'h000F);
+                wait_core(8);
+                irq_expect = 1;
+            end else begin
+                check_overflow_status("after the overflow");
+            end
+            reset_after_stop();
+            clear_status(16'h0002);
+        end
+
+        clean_stream();
+        report_stop_latencies();
+    endtask
+
+    // Arm channel 2 with 45 segments, more than its lookahead and ring hold
+    task automatic setup_queue_overflow();
+        add_segment(ARMED_CHANNEL, 40, rand_step(), 1, 0);
+        for (int i = 0; i < 44; i++) add_segment(ARMED_CHANNEL, rand_range(40, 80), rand_range(32'h0040_0000, 32'h00F0_0000), 0, i == 43);
+    endtask
+
+    // Fill the ring, start the traffic and send one descriptor more
+    task automatic queue_overflow(int phase_case);
+        longint deadline;
+        logic [7:0] traffic;
+        traffic = 8'hFF & ~(8'(1) << ARMED_CHANNEL);
+        deadline = link_cycle + 4000;
+        while ((desc_credit[ARMED_CHANNEL] != 0 || frame_q.size() > 0) && link_cycle < deadline) wait_link(4);
+        wait_link(100);
+        $display("channel %0d: %0d descriptors sent, %0d credited", ARMED_CHANNEL, fpga_desc[ARMED_CHANNEL], descs_credited[ARMED_CHANNEL]);
+        if (desc_credit[ARMED_CHANNEL] != 0 || fpga_desc[ARMED_CHANNEL] - descs_credited[ARMED_CHANNEL] != 32)
+            `BENCH_ERROR(("bench: channel %0d has %0d slot credits, expected its ring full", ARMED_CHANNEL, desc_credit[ARMED_CHANNEL]))
+        spi_expect(REG_STATUS, 16'h0000, "STATUS before the overflow");
+        spi_expect(REG_CHANNEL_ACTIVE, 16'(1 << ARMED_CHANNEL), "CHANNEL_ACTIVE with the channel armed", 16'(1 << ARMED_CHANNEL));
+        start_traffic(traffic);
+        irq_expect = -1;
+        send_descriptor_past_credit(ARMED_CHANNEL, phase_case);
+        if (playing_count(traffic) < 3) `BENCH_ERROR(("only %0d channels show their bursts when the overflow is sent", playing_count(traffic)))
+        wait_stop();
+        check_overflow_status("after the overflow");
+    endtask
+
+    task automatic test_overflow_queue();
+        longint mark_edge;
+        longint mark_rises;
+        int credited;
+        wait_restart();
+        irq_expect = 0;
+
+        progress($sformatf("channel %0d armed with its ring full, a descriptor past its slots", ARMED_CHANNEL));
+        setup_queue_overflow();
+        queue_overflow(0);
+        mark_edge = core_edges;
+        mark_rises = ser_rises;
+        credited = int'(descs_credited[ARMED_CHANNEL]);
+        open_stop_window();
+
+        progress("STATUS.OVERFLOW cleared, then a second descriptor past the slots, while stopped");
+        clear_status(16'h0002);
+        irq_expect = -1;
+        send_descriptor_past_credit(ARMED_CHANNEL, 1);
+        wait_injected();
+        check_overflow_status("after a second overflow");
+        spi_expect(REG_CHANNEL_ACTIVE, 16'(1 << ARMED_CHANNEL), "CHANNEL_ACTIVE with the channel armed while stopped", 16'(1 << ARMED_CHANNEL));
+
+        progress("trigger while stopped: the armed channel plays and frees its slots");
+        pulse_trigger(0.3 * core_period);
+        wait_core(100);
+        spi_expect(REG_CHANNEL_ACTIVE, 16'(1 << ARMED_CHANNEL), "CHANNEL_ACTIVE with the channel playing while stopped", 16'(1 << ARMED_CHANNEL));
+        wait_core(1600);
+        spi_expect(REG_CHANNEL_ACTIVE, 16'h0000, "CHANNEL_ACTIVE after the burst while stopped", 16'(1 << ARMED_CHANNEL));
+        $display("while stopped: %0d descriptor and %0d data credits for channel %0d", stop_desc_credits[ARMED_CHANNEL], stop_data_credits[ARMED_CHANNEL], ARMED_CHANNEL);
+        // Expect a credit for every descriptor left in the ring and every eight words of the burst
+        if (stop_desc_credits[ARMED_CHANNEL] != segs[ARMED_CHANNEL].size() - credited || stop_data_credits[ARMED_CHANNEL] != source_bits[ARMED_CHANNEL].size() / 256)
+            `BENCH_ERROR(("channel %0d got %0d descriptor and %0d data credits while stopped, expected %0d and %0d", ARMED_CHANNEL,
+                          stop_desc_credits[ARMED_CHANNEL], stop_data_credits[ARMED_CHANNEL], segs[ARMED_CHANNEL].size() - credited, source_bits[ARMED_CHANNEL].size() / 256))
+        check_stopped_clock(mark_edge, mark_rises);
+        reset_after_stop(1);
+        spi_expect(REG_STATUS, 16'h0002, "STATUS kept through the datapath reset");
+        clear_status(16'h0002);
+
+        for (int phase_case = 1; phase_case < 4; phase_case++) begin
+            progress($sformatf("descriptor overflow in phase case %0d", phase_case));
+            setup_queue_overflow();
+            queue_overflow(phase_case);
+            reset_after_stop();
+            clear_status(16'h0002);
+        end
+
+        clean_stream();
+        report_stop_latencies();
+    endtask
+
     // Run selection and watchdog
     initial begin
         int unsigned seed;
@@ -2420,6 +2888,7 @@
             "resets": limit_us = 400;
             "restart_slow": limit_us = 200;
             "bist", "header", "trigger", "burst": limit_us = 200;
+            "overflow", "overflow_queue": limit_us = 300;
             default: limit_us = 100;
         endcase
         fork
@@ -2452,6 +2921,8 @@
             "restart_late": test_restart_late();
             "restart_slow": test_restart_slow();
             "underrun": test_underrun();
+            "overflow": test_overflow();
+            "overflow_queue": test_overflow_queue();
             default: `BENCH_ERROR(("unknown test %s", test_name))
         endcase
         finish_run();
