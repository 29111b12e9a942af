// Channel datapath unit testbench

`timescale 1ns/1ps

module pg_channel_unit_tb #(
    parameter int LOOKAHEAD = 4
);

    localparam real CORE_HALF = 3.63636;
    localparam int  CHANNEL = 5;
    localparam int  ONE = 1 << 24;
    localparam int  SETTLE = 200;
    localparam int  IDLE_LIMIT = 24;
    localparam int  LATENCY_LIMIT = 10;
    localparam int  ARM_LIMIT = 4;
    localparam int  ARM_HOLD = 150;

    // Clocks and resets
    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clk_core;
    logic        clk_link;
    logic        clk_spi;
    logic        clk_ser;
    logic        ser_phase;
    logic        ser_clk_out;
    logic        rst_core_reg_n;
    logic        rst_core_n;
    logic        rst_link_n;
    logic        rst_spi_n;
    logic        link_sees_core_ready;
    logic        core_sees_link_ready;
    logic        scan_en;
    logic        bist_mode;

    // Channel ports
    logic        trigger_async = 1'b0;
    logic        trigger_pulse;
    logic        desc_load = 1'b0;
    logic [63:0] desc_data = '0;
    logic        entry_taken;
    logic        buf_valid = 1'b0;
    logic [31:0] buf_data = '0;
    logic        buf_pop;
    logic [1:0]  uis;
    logic        active;
    logic        showing;
    logic        underrun;

    // Packer ports, the other seven channels driven at random
    logic [15:0] other_uis = '0;
    logic [7:0]  other_showing = '0;
    logic [15:0] packer_uis;
    logic [7:0]  packer_showing;
    logic [31:0] ser_data;
    logic        ser_valid;

    always #(CORE_HALF) core_clk = ~core_clk;

    pg_clock_reset u_clock_reset (
        .core_clk(core_clk),
        .link_clk(1'b0),
        .spi_sclk(1'b0),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .test_se(1'b0),
        .datapath_reset(1'b0),
        .clk_core(clk_core),
        .clk_link(clk_link),
        .clk_spi(clk_spi),
        .clk_ser(clk_ser),
        .ser_phase(ser_phase),
        .ser_clk_out(ser_clk_out),
        .rst_core_reg_n(rst_core_reg_n),
        .rst_core_n(rst_core_n),
        .rst_link_n(rst_link_n),
        .rst_spi_n(rst_spi_n),
        .link_sees_core_ready(link_sees_core_ready),
        .core_sees_link_ready(core_sees_link_ready),
        .scan_en(scan_en),
        .bist_mode(bist_mode)
    );

    pg_trigger u_trigger (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .trigger_async(trigger_async),
        .trigger_pulse(trigger_pulse)
    );

    pg_channel #(
        .LOOKAHEAD(LOOKAHEAD)
    ) dut (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .test_mode(1'b0),
        .desc_load(desc_load),
        .desc_data(desc_data),
        .entry_taken(entry_taken),
        .buf_valid(buf_valid),
        .buf_data(buf_data),
        .buf_pop(buf_pop),
        .trigger_pulse(trigger_pulse),
        .uis(uis),
        .active(active),
        .showing(showing),
        .underrun(underrun)
    );

    // Place the channel under test among the others
    always_comb begin
        packer_uis = other_uis;
        packer_showing = other_showing;
        packer_uis[2*CHANNEL +: 2] = uis;
        packer_showing[CHANNEL] = showing;
    end

    pg_out_packer u_out_packer (
        .clk_core(clk_core),
        .rst_n(rst_core_n),
        .ser_phase(ser_phase),
        .uis(packer_uis),
        .showing(packer_showing),
        .clk_ser(clk_ser),
        .ser_data(ser_data),
        .ser_valid(ser_valid)
    );

    // Test settings
    int unsigned seed = 1;
    int          cycles = 400000;
    int          model_fault = 0;

    // Segment list, sent in order
    typedef struct {
        int unsigned step;
        int unsigned length;
        bit          trigger;
        bit          last;
        int          load_cycle;
        longint      words_needed;
    } segment_t;

    segment_t    segments[$];
    longint      generated_base = 0;
    int          send_index = 0;
    int          credit = LOOKAHEAD;
    int          send_wait = 0;

    // Source stream, one random word per buffer word
    logic [31:0] stream[$];
    int          buffer_head = 0;
    int          buffer_delay = 0;
    longint      words_written = 0;

    // Run state
    int          cycle = 0;
    bit          checking = 1'b0;

    // Buffer supply: fed keeps up, starved trickles, paced writes each segment's words as it starts. Paced
    // supply holds an armed segment's words back for ARM_HOLD cycles after the segment before it ends, so
    // that trigger pulses come while the channel waits for its first word.
    typedef enum int {SUPPLY_FED, SUPPLY_STARVED, SUPPLY_PACED} supply_t;

    supply_t     supply = SUPPLY_FED;
    bit          starved = 1'b0;
    int          fed_since = 0;
    int          errors = 0;

    // Reference model state. A trigger segment that follows one without the last flag waits for the
    // word with its first bit before it arms.
    typedef enum int {MODEL_IDLE, MODEL_ARMED, MODEL_WAIT, MODEL_PLAY} model_state_t;

    model_state_t model_state = MODEL_IDLE;
    int          model_segment = 0;
    longint      model_k = 0;
    longint      model_base = 0;
    int          armed_from = 0;
    int          word_seen = -1;
    int          idle_since = 0;
    bit          active_previous = 1'b0;

    // Trigger bookkeeping
    int          rise_edges[$];
    int          pulse_rise[int];
    int          pulse_cycles[$];
    int          latency_first = -1;
    int          latency_min = 1000;
    int          latency_max = 0;

    // Words the channel has popped by the end of each cycle
    int          popped_through[int];

    // Packer history, by cycle
    logic [15:0] uis_history[int];
    logic [7:0]  showing_history[int];
    logic        phase_history[int];

    // Coverage counts
    int          shown_cycles = 0;
    int          handovers_ui0 = 0;
    int          handovers_ui1 = 0;
    int          trigger_starts = 0;
    int          idle_starts = 0;
    int          last_segments = 0;
    int          underrun_cycles = 0;
    int          words_checked = 0;
    int          tiny_segments = 0;
    int          full_rate_segments = 0;
    int          tight_tails = 0;
    int          word_crossing_handovers = 0;
    int          wait_pulses = 0;
    int          wait_starts = 0;
    int          wait_latency_min = 1000;

    function automatic logic stream_bit(longint position);
        int          index;
        int          offset;
        logic [31:0] word;
        index = int'(position >> 5);
        offset = int'(position & 31);
        while (stream.size() <= index) begin
            stream.push_back($urandom);
        end
        word = stream[index];
        return word[offset];
    endfunction

    function automatic void report_error(string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // Draw a step from tiny to exactly 1.0
    function automatic int unsigned random_step();
        int unsigned kind;
        kind = $urandom_range(0, 9);
        case (kind)
            0, 1: return ONE;
            2: return ONE / 2;
            3: return $urandom_range(1, 4096);
            4: return ONE - $urandom_range(0, 1023);
            5: return $urandom_range(ONE / 2, ONE);
            6: return ONE / $urandom_range(2, 7);
            default: return $urandom_range(1, ONE);
        endcase
    endfunction

    function automatic int unsigned random_length();
        int unsigned kind;
        kind = $urandom_range(0, 9);
        case (kind)
            0, 1: return $urandom_range(2, 3);
            2, 3, 4: return $urandom_range(2, 12);
            5, 6: return $urandom_range(2, 64);
            default: return $urandom_range(2, 320);
        endcase
    endfunction

    function automatic void push_segment(segment_t segment);
        generated_base += (((longint'(segment.length) - 1) * longint'(segment.step)) >> 24) + 1;
        segment.words_needed = (generated_base + 31) / 32;
        if (segment.last) begin
            generated_base = ((generated_base + 31) / 32) * 32;
        end
        segment.load_cycle = -1;
        segments.push_back(segment);
    endfunction

    function automatic void add_segment();
        segment_t segment;
        int       to_boundary;
        segment.step = random_step();
        segment.length = random_length();
        segment.trigger = ($urandom_range(0, 99) < 12);
        segment.last = ($urandom_range(0, 99) < 15);

        // Runs of two-UI segments test one handover per cycle
        if ($urandom_range(0, 99) < 4) begin
            for (int i = 0; i < 12; i++) begin
                segment_t short_segment;
                short_segment.step = random_step();
                short_segment.length = 2;
                short_segment.trigger = 1'b0;
                short_segment.last = 1'b0;
                push_segment(short_segment);
            end
        end

        // End some segments on the last bit of a word, the tightest case for the window
        if ($urandom_range(0, 99) < 10) begin
            to_boundary = 32 - int'(generated_base % 32);
            segment.step = ONE;
            segment.length = (to_boundary < 2) ? to_boundary + 32 : to_boundary;
            segment.last = ($urandom_range(0, 1) == 1);
        end
        push_segment(segment);
    endfunction

    function automatic logic [63:0] descriptor(segment_t segment);
        logic [63:0] data;
        data = '0;
        data[24:0] = segment.step[24:0];
        data[48:25] = segment.length[23:0];
        data[49] = segment.trigger;
        data[50] = segment.last;
        return data;
    endfunction

    // Source bits a segment uses, and where the next one starts
    function automatic longint segment_end(longint base, segment_t segment);
        longint used;
        used = ((longint'(segment.length) - 1) * longint'(segment.step)) >> 24;
        if (model_fault == 1) begin
            return base + used;
        end
        return base + used + 1;
    endfunction

    function automatic logic expected_bit(longint base, longint k, segment_t segment);
        return stream_bit(base + ((k * longint'(segment.step)) >> 24));
    endfunction

    // Close the current segment and move to the next
    function automatic void finish_segment(segment_t segment);
        longint next_base;
        next_base = segment_end(model_base, segment);
        model_segment++;
        if (segment.last) begin
            last_segments++;
            model_state = MODEL_IDLE;
            idle_since = cycle;
            if (model_fault == 2) begin
                model_base = next_base;
            end else begin
                model_base = ((next_base + 31) / 32) * 32;
            end
        end else if (segments[model_segment].trigger) begin
            // A word already in the window counts from three cycles back, where the loop decided the end
            model_state = MODEL_WAIT;
            armed_from = cycle;
            model_base = next_base;
            word_seen = -1;
            for (int c = cycle - 3; c < cycle; c++) begin
                if (word_seen < 0 && word_present(model_base, c)) begin
                    word_seen = c;
                end
            end
        end else begin
            model_state = MODEL_PLAY;
            model_base = next_base;
        end
        model_k = 0;
    endfunction

    // True when the channel had popped the word by the end of that cycle
    function automatic bit word_present(longint position, int by_cycle);
        if (!popped_through.exists(by_cycle)) begin
            return 1'b0;
        end
        return (position >> 5) < longint'(popped_through[by_cycle]);
    endfunction

    // True when the descriptor had entered the lookahead by the end of that cycle
    function automatic bit descriptor_present(int index, int by_cycle);
        return segments[index].load_cycle >= 0 && segments[index].load_cycle <= by_cycle;
    endfunction

    // Whether the cycle's bits and, at a handover, the next descriptor were there in the loop cycle
    bit          descriptor_missing;

    function automatic bit cycle_ready();
        segment_t segment;
        segment_t next_segment;
        longint   last_position;
        bit       handover;
        segment = segments[model_segment];
        next_segment = segments[model_segment + 1];
        last_position = model_base + ((model_k * longint'(segment.step)) >> 24);
        handover = 1'b0;
        if (model_k + 1 < longint'(segment.length)) begin
            last_position = model_base + (((model_k + 1) * longint'(segment.step)) >> 24);
            handover = (model_k + 2 == longint'(segment.length));
        end else begin
            handover = 1'b1;
            if (!segment.last && descriptor_present(model_segment + 1, cycle - 2) && !next_segment.trigger) begin
                last_position = segment_end(model_base, segment);
            end
        end
        descriptor_missing = handover && !segment.last && !descriptor_present(model_segment + 1, cycle - 2);
        if (descriptor_missing) begin
            return 1'b0;
        end
        return word_present(last_position, cycle - 2);
    endfunction

    function automatic int first_pulse_from(int from);
        foreach (pulse_cycles[i]) begin
            if (pulse_cycles[i] >= from) begin
                return pulse_cycles[i];
            end
        end
        return -1;
    endfunction

    // Check one output cycle of the channel against the model
    function automatic void check_channel();
        bit     playing;
        logic   ui0_expected;
        logic   ui1_expected;
        int     pulse;
        int     latency;
        bit     strict;
        segment_t segment;

        playing = showing | underrun;
        strict = !starved && (cycle - fed_since > SETTLE);

        if (showing && underrun) begin
            report_error("showing and underrun together");
        end

        // The active flag of the previous cycle is either a play or an armed channel
        if (playing && !active_previous) begin
            report_error("played without active in the cycle before");
        end
        if (active_previous && !playing) begin
            if (model_state == MODEL_IDLE && segments[model_segment].trigger) begin
                if (!descriptor_present(model_segment, cycle - 3)) begin
                    report_error("armed before the descriptor was loaded");
                end
                if (!word_present(model_base, cycle - 3)) begin
                    report_error("armed before the word with the first bit was present");
                end
                model_state = MODEL_ARMED;
                armed_from = cycle - 1;
            end else if (model_state != MODEL_ARMED && model_state != MODEL_WAIT) begin
                report_error($sformatf("active while neither playing nor armed, model state %0d", model_state));
            end
        end
        if (!active_previous && model_state == MODEL_ARMED && cycle - 1 >= armed_from) begin
            report_error("armed channel not active");
        end
        if (!active_previous && model_state == MODEL_WAIT && cycle - 1 >= armed_from) begin
            report_error("channel waiting for an armed segment's first word not active");
        end

        // A pulse before the armed segment's first word is there does nothing, and one from ARM_LIMIT
        // cycles after that word starts the segment two cycles later
        if (model_state == MODEL_WAIT) begin
            if (word_seen < 0 && word_present(model_base, cycle - 1)) begin
                word_seen = cycle - 1;
            end
            pulse = cycle - 2;
            if (first_pulse_from(pulse) != pulse) begin
                pulse = -1;
            end
            if (playing) begin
                if (pulse < 0) begin
                    report_error($sformatf("armed start at %0d after a wait, with no pulse two cycles before", cycle));
                end else if (word_seen < 0 || pulse <= word_seen) begin
                    report_error($sformatf("armed start at %0d on the pulse at %0d, before the first word was there", cycle, pulse));
                end else if (pulse - word_seen < wait_latency_min) begin
                    wait_latency_min = pulse - word_seen;
                end
                model_state = MODEL_PLAY;
                model_k = 0;
                trigger_starts++;
                wait_starts++;
                if (showing && pulse >= 0 && pulse_rise.exists(pulse)) begin
                    latency = cycle + 3 - pulse_rise[pulse];
                    if (latency_first >= 0 && latency != latency_first) begin
                        report_error($sformatf("trigger latency %0d after a wait, first was %0d", latency, latency_first));
                    end
                end
            end else begin
                if (pulse >= 0 && (word_seen < 0 || pulse <= word_seen)) begin
                    wait_pulses++;
                end
                if (word_seen >= 0) begin
                    pulse = first_pulse_from(word_seen + ARM_LIMIT);
                    if (pulse >= 0 && pulse + 2 < cycle) begin
                        report_error($sformatf("armed channel missed the pulse at %0d after its first word at %0d", pulse, word_seen));
                        model_state = MODEL_PLAY;
                    end
                end
            end
        end

        // An armed segment starts exactly two cycles after the first pulse it sees
        if (model_state == MODEL_ARMED) begin
            pulse = first_pulse_from(armed_from);
            if (playing) begin
                if (pulse < 0 || pulse != cycle - 2) begin
                    report_error($sformatf("armed start at %0d, first pulse from %0d at %0d", cycle, armed_from, pulse));
                end
                model_state = MODEL_PLAY;
                model_k = 0;
                trigger_starts++;
                if (showing && pulse >= 0 && pulse_rise.exists(pulse)) begin
                    latency = cycle + 3 - pulse_rise[pulse];
                    if (latency_first < 0) begin
                        latency_first = latency;
                    end
                    if (latency != latency_first) begin
                        report_error($sformatf("trigger latency %0d, first was %0d", latency, latency_first));
                    end
                    if (latency > LATENCY_LIMIT) begin
                        report_error($sformatf("trigger latency %0d over %0d", latency, LATENCY_LIMIT));
                    end
                    latency_min = (latency < latency_min) ? latency : latency_min;
                    latency_max = (latency > latency_max) ? latency : latency_max;
                end
            end else if (pulse >= 0 && pulse + 2 < cycle) begin
                report_error($sformatf("armed channel missed the pulse at %0d", pulse));
                model_state = MODEL_PLAY;
            end
        end

        // An idle channel starts a follow-on segment once it is loaded
        if (model_state == MODEL_IDLE) begin
            if (playing) begin
                if (segments[model_segment].trigger) begin
                    report_error("trigger segment started without arming");
                end
                if (!descriptor_present(model_segment, cycle - 3)) begin
                    report_error("segment started before its descriptor was loaded");
                end
                if (!word_present(model_base, cycle - 3)) begin
                    report_error("segment started before the word with its first bit was present");
                end
                model_state = MODEL_PLAY;
                model_k = 0;
                idle_starts++;
            end else if (strict && segments[model_segment].load_cycle >= 0) begin
                if (cycle - idle_since > IDLE_LIMIT && cycle - segments[model_segment].load_cycle > IDLE_LIMIT) begin
                    report_error("idle channel did not start or arm");
                    idle_since = cycle;
                end
            end
        end

        if (underrun) begin
            underrun_cycles++;
            if (uis != 2'b00) begin
                report_error("underrun cycle shows a one");
            end
            if (model_state != MODEL_PLAY) begin
                report_error("underrun outside a segment");
            end else if (cycle_ready()) begin
                report_error("underrun with the bits and the descriptor present");
            end else if (strict && !descriptor_missing) begin
                // The window must hide the buffer's read latency while words keep coming
                report_error("underrun for bits while the buffer keeps up");
            end
        end else if (!showing) begin
            if (uis != 2'b00) begin
                report_error("idle pins show a one");
            end
            if (model_state == MODEL_PLAY) begin
                report_error("gap inside a burst");
            end
        end else if (model_state != MODEL_PLAY) begin
            report_error($sformatf("UIs shown in model state %0d", model_state));
        end else begin
            shown_cycles++;
            if (!cycle_ready()) begin
                report_error("played without the bits or the next descriptor");
            end
            segment = segments[model_segment];

            // UI0 always belongs to the current segment
            ui0_expected = expected_bit(model_base, model_k, segment);
            model_k++;
            if (model_k == longint'(segment.length)) begin
                handovers_ui0++;
                // A burst or arm that ends on a word's last bit in UI0 must not wait for the next word
                if ((segment.last || segments[model_segment + 1].trigger)
                    && segment_end(model_base, segment) % 32 == 0
                    && !word_present(segment_end(model_base, segment), cycle - 2)) begin
                    tight_tails++;
                end
                finish_segment(segment);
                if (model_state == MODEL_PLAY) begin
                    if (model_base % 32 == 0) begin
                        word_crossing_handovers++;
                    end
                    ui1_expected = expected_bit(model_base, 0, segments[model_segment]);
                    model_k = 1;
                end else begin
                    ui1_expected = 1'b0;
                end
            end else begin
                ui1_expected = expected_bit(model_base, model_k, segment);
                model_k++;
                if (model_k == longint'(segment.length)) begin
                    handovers_ui1++;
                    finish_segment(segment);
                end
            end

            if (uis != {ui1_expected, ui0_expected}) begin
                report_error($sformatf("UIs %b, expected %b (segment %0d, step %0d, length %0d)",
                                       uis, {ui1_expected, ui0_expected}, model_segment,
                                       segment.step, segment.length));
            end
        end

        active_previous = active;
    endfunction

    // Check the word that the divided clock launched at this cycle's start
    function automatic void check_packer();
        logic [31:0] expected;
        logic        expected_valid;
        int          first;
        int          second;
        int          nibble;

        first = cycle - 3;
        second = cycle - 2;
        if (!phase_history.exists(first) || phase_history[cycle - 1] != 1'b0) begin
            return;
        end
        if (phase_history[first] != 1'b0 || phase_history[second] != 1'b1) begin
            report_error("divided clock phase out of step");
        end
        for (int c = 0; c < 8; c++) begin
            nibble = (model_fault == 3) ? 7 - c : c;
            expected[4*nibble +: 2] = uis_history[first][2*c +: 2];
            expected[4*nibble+2 +: 2] = uis_history[second][2*c +: 2];
        end
        expected_valid = (|showing_history[first]) | (|showing_history[second]);
        if (ser_data != expected || ser_valid != expected_valid) begin
            report_error($sformatf("ser_data %h valid %b, expected %h valid %b",
                                   ser_data, ser_valid, expected, expected_valid));
        end
        words_checked++;
    endfunction

    // Every core cycle: check, then drive the next inputs
    always @(posedge clk_core) begin
        if (rst_core_n) begin
            // Trigger pulses and the trigger edge that made each
            if (trigger_pulse) begin
                pulse_cycles.push_back(cycle);
                if (rise_edges.size() == 0) begin
                    report_error("trigger pulse without a trigger edge");
                end else begin
                    pulse_rise[cycle] = rise_edges.pop_front();
                    if (cycle - pulse_rise[cycle] != 3) begin
                        report_error($sformatf("trigger pulse %0d cycles after the edge", cycle - pulse_rise[cycle]));
                    end
                end
                while (pulse_cycles.size() > 64) begin
                    void'(pulse_cycles.pop_front());
                end
            end

            uis_history[cycle] = packer_uis;
            showing_history[cycle] = packer_showing;
            phase_history[cycle] = ser_phase;
            if (uis_history.exists(cycle - 8)) begin
                uis_history.delete(cycle - 8);
                showing_history.delete(cycle - 8);
                phase_history.delete(cycle - 8);
            end

            if (checking) begin
                check_channel();
                check_packer();
            end else begin
                active_previous = active;
            end

            // Buffer: show the head word after a random delay
            if (buf_pop) begin
                if (!buf_valid) begin
                    report_error("pop without a valid head word");
                end
                buffer_head++;
                buffer_delay = starved ? $urandom_range(0, 24) : $urandom_range(0, 4);
            end else if (buffer_delay > 0) begin
                buffer_delay--;
            end
            if (supply == SUPPLY_STARVED) begin
                if (words_written < buffer_head + 3 && $urandom_range(0, 99) < 6) begin
                    words_written++;
                end
            end else if (supply == SUPPLY_PACED) begin
                if (segments[model_segment].words_needed > words_written
                    && !(model_state == MODEL_WAIT && cycle - armed_from < ARM_HOLD)) begin
                    words_written = segments[model_segment].words_needed;
                end
            end else begin
                words_written = buffer_head + 16;
            end
            void'(stream_bit(64'(buffer_head) * 32 + 31));
            popped_through[cycle] = buffer_head;
            if (popped_through.exists(cycle - 8)) begin
                popped_through.delete(cycle - 8);
            end
            // Drive a wrong word while the head is not valid, so no stale data can pass
            if ((buffer_delay == 0) && (buffer_head < words_written)) begin
                buf_valid <= 1'b1;
                buf_data <= stream[buffer_head];
            end else begin
                buf_valid <= 1'b0;
                buf_data <= ~stream[buffer_head];
            end

            // Fetch: load a descriptor whenever an entry is free
            if (entry_taken) begin
                credit++;
            end
            if (credit > LOOKAHEAD) begin
                report_error("more entries freed than loaded");
            end
            if (send_wait > 0) begin
                send_wait--;
            end
            while (segments.size() < send_index + 40) begin
                add_segment();
            end
            if (credit > 0 && send_wait == 0) begin
                desc_load <= 1'b1;
                desc_data <= descriptor(segments[send_index]);
                segments[send_index].load_cycle = cycle + 1;
                if (segments[send_index].step <= 4096) begin
                    tiny_segments++;
                end
                if (segments[send_index].step == ONE) begin
                    full_rate_segments++;
                end
                send_index++;
                credit--;
                send_wait = starved ? $urandom_range(0, 60) : 0;
            end else begin
                desc_load <= 1'b0;
            end

            // Other channels of the packer
            other_uis <= 16'($urandom);
            other_showing <= ($urandom_range(0, 9) == 0) ? 8'($urandom) : 8'h00;

            cycle++;
        end
    end

    // Trigger pad, toggled off the clock edges
    initial begin
        #(500.0);
        forever begin
            repeat ($urandom_range(20, 260)) @(posedge core_clk);
            #(1.3);
            trigger_async = 1'b1;
            rise_edges.push_back(cycle);
            repeat ($urandom_range(2, 12)) @(posedge core_clk);
            #(1.3);
            trigger_async = 1'b0;
        end
    end

    // Alternate fed and starved stretches
    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        void'($urandom(seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("model_fault=%d", model_fault));
        if (model_fault != 0) begin
            $display("model fault %0d injected, the run must fail", model_fault);
        end

        #(20.0);
        rst_n = 1'b1;
        wait (rst_core_n);
        @(posedge clk_core);
        checking = 1'b1;

        while (cycle < cycles) begin
            repeat ($urandom_range(3000, 12000)) @(posedge clk_core);
            supply = (supply == SUPPLY_PACED) ? SUPPLY_FED : supply_t'(int'(supply) + 1);
            starved = (supply != SUPPLY_FED);
            if (!starved) begin
                fed_since = cycle;
            end
            $display("cycle %0d: now %s, %0d segments played, %0d underrun cycles, %0d errors",
                     cycle, supply.name(), model_segment, underrun_cycles, errors);
        end

        $display("shown cycles %0d, handovers at UI0 %0d and UI1 %0d, idle starts %0d, trigger starts %0d",
                 shown_cycles, handovers_ui0, handovers_ui1, idle_starts, trigger_starts);
        $display("last segments %0d, tiny-step segments %0d, full-rate segments %0d, underrun cycles %0d",
                 last_segments, tiny_segments, full_rate_segments, underrun_cycles);
        $display("serializer words checked %0d, trigger latency %0d to %0d core cycles",
                 words_checked, latency_min, latency_max);
        $display("bursts or arms ending in UI0 on a word's last bit before the next word %0d", tight_tails);
        $display("handovers in UI0 whose next segment starts a new word %0d", word_crossing_handovers);
        $display("armed segments inside a burst started after a wait %0d, pulses while they waited for their first word %0d, fewest cycles from that word to the starting pulse %0d",
                 wait_starts, wait_pulses, wait_latency_min);

        if (rise_edges.size() > 1) begin
            report_error($sformatf("%0d trigger edges made no pulse", rise_edges.size()));
        end
        if (handovers_ui0 == 0 || handovers_ui1 == 0 || trigger_starts == 0 || idle_starts == 0
            || last_segments == 0 || underrun_cycles == 0 || words_checked == 0
            || tight_tails == 0 || word_crossing_handovers == 0 || wait_starts == 0 || wait_pulses == 0) begin
            report_error("a case was never reached");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL with %0d errors", errors);
            $fatal(1, "channel unit test failed");
        end
        $finish;
    end

endmodule
