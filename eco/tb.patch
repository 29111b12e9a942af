diff -ruN a/tb/pg_chip_tb.sv b/tb/pg_chip_tb.sv
--- a/tb/pg_chip_tb.sv
+++ b/tb/pg_chip_tb.sv
@@ -227,6 +227,15 @@
     longint stop_data_credits[CHANNELS];
     longint stop_desc_credits[CHANNELS];
 
+    // Mute
+    localparam int MUTE_LATENCY_MIN = 2;
+    localparam int MUTE_LATENCY_MAX = 3;
+    bit mute_set = 0;
+    longint mute_take_edge = -1;
+    bit pins_muted = 0;
+    bit muted_playing = 0;
+    int mute_latencies[2][$];
+
     // Serializer timing
     realtime ser_change_time;
     bit ser_change_pending = 0;
@@ -886,6 +895,15 @@
         end
     endfunction
 
+    function automatic void drop_duplicate_candidates();
+        for (int i = 0; i < next_cands.size(); i++) begin
+            for (int j = next_cands.size() - 1; j > i; j--) begin
+                if (next_cands[j].playing == next_cands[i].playing && next_cands[j].seg == next_cands[i].seg && next_cands[j].k == next_cands[i].k)
+                    next_cands.delete(j);
+            end
+        end
+    endfunction
+
     // One core cycle of one channel; returns 1 played, 0 not, -1 unknown
     function automatic int check_channel(int c, bit u0, bit u1, longint cycle, int half, longint launch);
         int result;
@@ -893,12 +911,7 @@
         if (c == trace_channel) $display("TRACE c%0d cycle %0d pins %b%b expect %s ncand %0d", c, cycle, u0, u1, expected_text(c, cands[c][0]), cands[c].size());
         next_cands.delete();
         foreach (cands[c][i]) step_candidate(c, cands[c][i], u0, u1);
-        for (int i = 0; i < next_cands.size(); i++) begin
-            for (int j = next_cands.size() - 1; j > i; j--) begin
-                if (next_cands[j].playing == next_cands[i].playing && next_cands[j].seg == next_cands[i].seg && next_cands[j].k == next_cands[i].k)
-                    next_cands.delete(j);
-            end
-        end
+        drop_duplicate_candidates();
         if (next_cands.size() == 0) begin
             `BENCH_ERROR(("channel %0d core cycle %0d UI%0d-%0d: expected %s, seen %b%b", c, cycle, 2 * half, 2 * half + 1, expected_text(c, cands[c][0]), u0, u1))
             lost[c] = 1;
@@ -921,6 +934,96 @@
         return result;
     endfunction
 
+    // One muted core cycle of one channel: a playing channel goes on unseen and an idle one stays idle.
+    // Returns 1 when the channel played.
+    function automatic bit skip_channel(int c, longint cycle);
+        bit played;
+        played = 0;
+        next_cands.delete();
+        foreach (cands[c][i]) begin
+            cand_t x;
+            x = cands[c][i];
+            if (x.playing) begin
+                int s1;
+                int k1;
+                bit e0;
+                bit e1;
+                played = 1;
+                if (x.seg >= segs[c].size()) continue;
+                e0 = ui_at(c, x.seg, x.k);
+                e1 = 0;
+                if (advance(c, x.seg, x.k, s1, k1) && s1 < segs[c].size()) e1 = ui_at(c, s1, k1);
+                play_cycle(c, x, e0, e1, 0);
+            end else begin
+                x.played = 0;
+                x.started = 0;
+                x.ended = 0;
+                x.stalled = 0;
+                next_cands.push_back(x);
+            end
+        end
+        drop_duplicate_candidates();
+        if (next_cands.size() == 0) begin
+            `BENCH_ERROR(("channel %0d core cycle %0d: muted while playing %s", c, cycle, expected_text(c, cands[c][0])))
+            lost[c] = 1;
+            return 0;
+        end
+        cands[c] = next_cands;
+        if (cands[c].size() == 1 && cands[c][0].ended) run_end_edge[c] = cycle;
+        return played;
+    endfunction
+
+    function automatic void skip_muted_word(longint launch);
+        muted_playing = 0;
+        for (int half = 0; half < 2; half++)
+            for (int c = 0; c < CHANNELS; c++)
+                if (!pins_hidden[c] && !lost[c] && skip_channel(c, launch + half)) muted_playing = 1;
+    endfunction
+
+    function automatic void note_mute_latency(bit mute, longint launch, int latency);
+        string action;
+        string pins;
+        action = mute ? "set" : "cleared";
+        pins = mute ? "muted" : "unmuted";
+        $display("MUTE %s at core edge %0d, first %s word launched at edge %0d: %0d core cycles", action, mute_take_edge, pins, launch, latency);
+        if (latency < MUTE_LATENCY_MIN || latency > MUTE_LATENCY_MAX)
+            `BENCH_ERROR(("pins %s %0d core cycles after MUTE was %s, expected %0d to %0d", pins, latency, action, MUTE_LATENCY_MIN, MUTE_LATENCY_MAX))
+        mute_latencies[mute].push_back(latency);
+    endfunction
+
+    // Find the first word that shows a MUTE write. Its latency is measured only where the words on both
+    // sides of the change would show pattern UIs unmuted.
+    function automatic void follow_mute(longint launch, logic [31:0] data, logic valid);
+        int latency;
+        latency = int'(launch - mute_take_edge);
+        if (mute_set == pins_muted) begin
+            mute_take_edge = -1;
+        end else if (mute_set) begin
+            if (valid === 0) begin
+                if (last_word_valid) note_mute_latency(1, launch, latency);
+                pins_muted = 1;
+                mute_take_edge = -1;
+            end else if (latency > MUTE_LATENCY_MAX) begin
+                `BENCH_ERROR(("core cycle %0d: ser_valid still high %0d core cycles after MUTE was set, expected the mute within %0d",
+                              launch, latency, MUTE_LATENCY_MAX))
+                pins_muted = 1;
+                mute_take_edge = -1;
+            end
+        end else begin
+            if (data !== 0 || valid !== 0) begin
+                if (muted_playing) note_mute_latency(0, launch, latency);
+                pins_muted = 0;
+                mute_take_edge = -1;
+            end else if (latency > MUTE_LATENCY_MAX) begin
+                if (muted_playing)
+                    `BENCH_ERROR(("core cycle %0d: pins still at 0 %0d core cycles after MUTE was cleared, expected playback within %0d",
+                                  launch, latency, MUTE_LATENCY_MAX))
+                pins_muted = 0;
+                mute_take_edge = -1;
+            end
+        end
+    endfunction
+
     // One ser_data word: two core cycles of every channel
     function automatic void check_word(logic [31:0] data, logic valid);
         longint launch;
@@ -929,10 +1032,23 @@
         launch = core_edges - 1;
         launch_parity = launch % 2;
         if (pins_stopped) begin
+            // A MUTE write while stopped shows nothing
+            if (mute_take_edge >= 0 && launch >= mute_take_edge + MUTE_LATENCY_MIN) begin
+                pins_muted = mute_set;
+                mute_take_edge = -1;
+            end
             if (data !== 0 || valid !== 0)
                 `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b while playback is stopped, expected 0", launch, data, valid))
             return;
         end
+        if (mute_take_edge >= 0 && launch > mute_take_edge) follow_mute(launch, data, valid);
+        if (pins_muted) begin
+            if (data !== 0 || valid !== 0)
+                `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b while muted, expected 0", launch, data, valid))
+            last_word_valid = 0;
+            if (launch >= blank_until) skip_muted_word(launch);
+            return;
+        end
         if (overflow_write_edge >= 0 && launch > overflow_write_edge) begin
             if (valid === 0) begin
                 note_stop(launch, data);
@@ -1162,6 +1278,10 @@
     task automatic chip_reset_assert();
         rst_n = 0;
         note_reset_start(1);
+        mute_set = 0;
+        mute_take_edge = -1;
+        pins_muted = 0;
+        muted_playing = 0;
         blank_until = NEVER;
         irq_expect = -1;
         #20.0;
@@ -1186,7 +1306,7 @@
     task automatic datapath_reset(bit cs_early = 0);
         blank_until = NEVER;
         fork
-            spi_write(REG_CONTROL, 16'h0001, cs_early);
+            spi_write(REG_CONTROL, {14'h0000, mute_set, 1'b1}, cs_early);
             begin
                 @(spi_frame_edge);
                 note_reset_start(12);
@@ -1199,7 +1319,7 @@
     task automatic datapath_release();
         ser_timing_on = 0;
         fork
-            spi_write(REG_CONTROL, 16'h0000);
+            spi_write(REG_CONTROL, {14'h0000, mute_set, 1'b0});
             begin
                 @(spi_frame_edge);
                 note_reset_end();
@@ -1209,6 +1329,33 @@
         ser_timing_on = 1;
     endtask
 
+    // Write CONTROL.MUTE with DATAPATH_RESET at 0. The frame's 32nd spi_sclk edge is placed half-way
+    // between two core edges, and the register takes the write on the third core edge after it. Lag 0
+    // makes that edge a word launch edge and lag 1 the edge after one. With -1 the frame starts at once.
+    task automatic write_mute(bit mute, int lag = -1);
+        real frame;
+        real phase;
+        longint take_edge;
+        frame = SCLK_HALF + 31.0 * SCLK_PERIOD;
+        phase = 0.5 * core_period - (frame - $floor(frame / core_period) * core_period);
+        while (phase < 0.1) phase += core_period;
+        forever begin
+            @(posedge core_clk);
+            #0.05;
+            take_edge = core_edges + longint'($floor((phase + frame) / core_period)) + 3;
+            if (lag < 0 || (take_edge - launch_parity) % 2 == lag) break;
+        end
+        #(phase - 0.05);
+        fork
+            spi_write(REG_CONTROL, {14'h0000, mute, 1'b0});
+            begin
+                @(spi_frame_edge);
+                mute_take_edge = core_edges + 3;
+                mute_set = mute;
+            end
+        join
+    endtask
+
     function automatic bit all_sent(int c);
         return (fpga_desc[c] >= segs[c].size() || fpga_desc[c] >= desc_limit[c]) && (fpga_bit[c] >= source_bits[c].size() || fpga_bit[c] >= bit_limit[c]);
     endfunction
@@ -1267,6 +1414,65 @@
         for (int c = 0; c < CHANNELS; c++) spi_expect(REG_FILL + c, 16'h0000, $sformatf("FILL[%0d]", c));
     endtask
 
+    // Let every stream sent so far play unseen, then take each channel as idle after its last segment.
+    // The channels must take every word and descriptor as they do unmuted.
+    task automatic play_muted(int max_cycles);
+        longint deadline;
+        logic [15:0] active;
+        bit done;
+        wait_loaded(4000);
+        deadline = core_edges + max_cycles;
+        done = 0;
+        while (!done && core_edges < deadline) begin
+            wait_core(16);
+            spi_read(REG_CHANNEL_ACTIVE, active);
+            done = active == 0 && frame_q.size() == 0;
+            for (int c = 0; c < CHANNELS; c++) if (!all_sent(c)) done = 0;
+        end
+        $display("streams played while muted, CHANNEL_ACTIVE %h at core cycle %0d", active, core_edges);
+        if (!done)
+            `BENCH_ERROR(("streams sent while muted not played after %0d core cycles, CHANNEL_ACTIVE %h", max_cycles, active))
+        check_credits_returned();
+        check_fill_empty();
+        for (int c = 0; c < CHANNELS; c++) begin
+            cand_t x;
+            x = cands[c][0];
+            x.playing = 0;
+            x.seg = segs[c].size();
+            x.k = 0;
+            x.played = 0;
+            x.started = 0;
+            x.ended = 0;
+            x.stalled = 0;
+            cands[c].delete();
+            cands[c].push_back(x);
+            run_end_edge[c] = core_edges;
+        end
+    endtask
+
+    function automatic void report_mute_latencies();
+        for (int mute = 1; mute >= 0; mute--) begin
+            int lowest;
+            int highest;
+            string action;
+            string pins;
+            action = mute ? "set" : "clear";
+            pins = mute ? "muted" : "unmuted";
+            lowest = 1000;
+            highest = -1;
+            foreach (mute_latencies[mute][i]) begin
+                if (mute_latencies[mute][i] < lowest) lowest = mute_latencies[mute][i];
+                if (mute_latencies[mute][i] > highest) highest = mute_latencies[mute][i];
+            end
+            if (mute_latencies[mute].size() == 0) begin
+                $display("no MUTE %s measured", action);
+                continue;
+            end
+            $display("%0d MUTE %ss measured, %0d to %0d core cycles to the first %s word", mute_latencies[mute].size(), action, lowest, highest, pins);
+            $display("FIGURE mute_%s_cycles %0d", action, highest);
+        end
+    endfunction
+
     function automatic int stalls_of(int c);
         return stall_base[c] + cands[c][0].stalls;
     endfunction
@@ -1520,6 +1726,8 @@
         medium_run();
         progress("odd segments handing over in UI1 to 2-UI segments, with random bits");
         handover_run();
+        progress("MUTE set and cleared four times during playback on all channels");
+        mute_run();
         spi_expect(REG_UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS after runs that must not underrun");
         check_credits_returned();
     endtask
@@ -1555,6 +1763,46 @@
         wait_streams_done(6000);
     endtask
 
+    // Mute and unmute at both word phases while all eight channels play long segments whose bits are all
+    // in their buffers. The channels go on unseen, so each skips the UIs of the muted words.
+    task automatic mute_run();
+        for (int c = 0; c < CHANNELS; c++) begin
+            int uis;
+            add_segment(c, 16, rand_step(), 1, 0);
+            uis = 0;
+            while (uis < 5000) begin
+                int unsigned length;
+                length = rand_range(400, 1000);
+                add_segment(c, length, rand_range(32'h0020_0000, 32'h0080_0000), 0, 0);
+                uis += length;
+            end
+            add_segment(c, 64, rand_step(), 0, 1);
+        end
+        wait_loaded(6000);
+        pulse_trigger(0.5 * core_period);
+        wait_core(50);
+
+        // Cover each pair of word phases for setting and clearing
+        for (int i = 0; i < 4; i++) begin
+            write_mute(1, i % 2);
+            if (i == 0) begin
+                spi_expect(REG_CONTROL, 16'h0002, "CONTROL with MUTE set");
+                spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE while muted");
+            end
+            write_mute(0, i / 2);
+            wait_core(40);
+        end
+        if (playing_count(8'hFF) < CHANNELS)
+            `BENCH_ERROR(("bench: only %0d channels still play after the last mute", playing_count(8'hFF)))
+        wait_streams_done(6000);
+
+        report_mute_latencies();
+        if (mute_latencies[1].size() != 4 || mute_latencies[0].size() != 4)
+            `BENCH_ERROR(("bench: %0d mutes and %0d unmutes measured, expected 4 each", mute_latencies[1].size(), mute_latencies[0].size()))
+        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after the mutes");
+        check_fill_empty();
+    endtask
+
     // Trigger latency and order
 
     task automatic test_trigger();
@@ -1856,10 +2104,12 @@
         start_long_bursts();
         wait_core(600);
         wait_mid_frame();
+        write_mute(1);
         chip_reset_assert();
         frame_hold = 0;
         #(30.0);
         chip_reset_release();
+        spi_expect(REG_CONTROL, 16'h0000, "CONTROL right after rst_n rises with MUTE set");
         spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE right after rst_n rises");
         wait_restart();
         progress("restart done, the FPGA plays its streams again from their first bits");
@@ -1894,9 +2144,36 @@
         spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE at the end");
 
         resets_with_clocks_stopped();
+        mute_through_datapath_reset();
         capture_mode();
     endtask
 
+    // The FPGA restarts with new streams, which play unseen while MUTE is kept
+    task automatic mute_through_datapath_reset();
+        progress("MUTE set in mid-playback and kept through a datapath reset");
+        start_long_bursts();
+        wait_core(1500);
+        write_mute(1);
+        datapath_reset();
+        spi_expect(REG_CONTROL, 16'h0003, "CONTROL during a datapath reset with MUTE set");
+        spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during a datapath reset with MUTE set");
+        clear_streams();
+        datapath_release();
+        spi_expect(REG_CONTROL, 16'h0002, "CONTROL right after a datapath reset with MUTE set");
+        wait_restart();
+        progress("new streams played unseen while muted");
+        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
+        play_muted(6000);
+        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE while muted");
+        write_mute(0);
+        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after clearing MUTE");
+        progress("playback shows again with MUTE cleared");
+        for (int c = 0; c < CHANNELS; c++) add_burst(c, 1, 40, 120);
+        wait_streams_done(3000);
+        check_credits_returned();
+        report_mute_latencies();
+    endtask
+
     // Each reset acts while its domain's clock is stopped
     task automatic resets_with_clocks_stopped();
         logic [63:0] miso;
@@ -2598,7 +2875,7 @@
         stop_window = 0;
         datapath_reset();
         if (read_state) begin
-            spi_expect(REG_CONTROL, 16'h0001, "CONTROL during the datapath reset");
+            spi_expect(REG_CONTROL, {14'h0000, mute_set, 1'b1}, "CONTROL during the datapath reset");
             spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during the datapath reset");
         end
         pins_stopped = 0;
@@ -2606,6 +2883,7 @@
         clear_streams();
         datapath_release();
         wait_restart();
+        if (read_state) spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the datapath reset");
     endtask
 
     // Play on every channel after the restart. An underrun cycle would show at the pins as a mismatch.
@@ -2644,7 +2922,7 @@
     endtask
 
     // Fill the buffer, start the traffic and overflow the buffer
-    task automatic data_overflow(int phase_case);
+    task automatic data_overflow(int phase_case, bit muted = 0);
         longint deadline;
         logic [15:0] fill_words;
         int free_words;
@@ -2665,11 +2943,19 @@
         if (free_words < 0 || free_words > 4)
             `BENCH_ERROR(("FILL[%0d] reads %0d with its 256 words sent and no descriptor", OVERFLOW_CHANNEL, fill_words))
         spi_expect(REG_STATUS, 16'h0000, "STATUS before the overflow");
+        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE before the overflow");
 
         start_traffic(traffic);
+        if (muted) write_mute(1);
         send_data_past_credit(OVERFLOW_CHANNEL, 1, free_words, phase_case);
         if (playing_count(traffic) < 3) `BENCH_ERROR(("only %0d channels show their bursts when the overflow is sent", playing_count(traffic)))
-        wait_stop();
+        if (muted) begin
+            // Leave the stop latency unmeasured, since the pins are already at 0
+            overflow_word_left = -1;
+            wait_injected();
+        end else begin
+            wait_stop();
+        end
     endtask
 
     task automatic test_overflow();
@@ -2696,9 +2982,11 @@
         open_stop_window();
         check_overflow_status("after the overflow");
         spi_expect(REG_FILL + OVERFLOW_CHANNEL, 16'h0100, $sformatf("FILL[%0d] with its buffer overflowed", OVERFLOW_CHANNEL));
+        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after the overflow");
 
         progress("STATUS.OVERFLOW cleared, then a second overflow, while stopped");
         clear_status(16'h0002);
+        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after clearing STATUS.OVERFLOW");
         irq_expect = -1;
         send_data_past_credit(OVERFLOW_CHANNEL, 1, 0, 1);
         wait_injected();
@@ -2757,8 +3045,32 @@
             clear_status(16'h0002);
         end
 
+        progress("MUTE set during playback, then an overflow while muted");
+        setup_data_overflow();
+        irq_expect = -1;
+        data_overflow(0, 1);
+        check_overflow_status("after an overflow while muted");
+        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after an overflow while muted");
+
+        // STOPPED reads 1, so from here the pins stay at 0 whatever MUTE does
+        pins_stopped = 1;
+        progress("MUTE cleared while stopped, then set again");
+        write_mute(0);
+        wait_core(100);
+        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after clearing MUTE while stopped");
+        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after clearing MUTE while stopped");
+        write_mute(1);
+        reset_after_stop(1);
+        spi_expect(REG_CONTROL, 16'h0002, "CONTROL after the datapath reset with MUTE set");
+        clear_status(16'h0002);
+        progress("playback while muted after the datapath reset");
+        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 100, 300);
+        play_muted(6000);
+        write_mute(0);
+
         clean_stream();
         report_stop_latencies();
+        report_mute_latencies();
     endtask
 
     // Arm channel 2 with 45 segments, more than its lookahead and ring hold
