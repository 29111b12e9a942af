// Link side unit testbench

`timescale 1ns/1ps

module pg_link_unit_tb;

    localparam int CHANNELS = 8;
    localparam int LOOKAHEAD = pg_pkg::LOOKAHEAD;
    localparam int DATA_CREDIT = 256;
    localparam int SLOT_CREDIT = 32;
    localparam int MAX_PAUSE = 15;
    localparam int RESTART_GAP = 16;

    // Clocks and pins
    logic        core_clk = 1'b0;
    logic        link_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        datapath_reset = 1'b0;
    logic        link_valid = 1'b0;
    logic [23:0] link_data = '0;

    always #3.63635 core_clk = ~core_clk;
    always #5.0 link_clk = ~link_clk;

    logic        clk_core;
    logic        clk_link;
    logic        rst_core_n;
    logic        rst_link_n;
    logic        link_sees_core_ready;
    logic        core_sees_link_ready;

    logic [7:0]  buffer_write;
    logic [31:0] buffer_data;
    logic        desc_push;
    logic [2:0]  desc_push_channel;
    logic [63:0] desc_push_data;
    logic        restart_seen;
    logic        header_error_link;
    logic        fifo_overflow;
    logic [7:0]  buffer_overflow;
    logic        header_error_event;
    logic        link_overflow_event;
    logic        table_overflow;

    logic        queue_available;
    logic [2:0]  queue_channel;
    logic [63:0] queue_descriptor;
    logic        queue_pop;
    logic [7:0]  ring_ready;
    logic        read_allowed;
    logic [7:0]  read_grant;
    logic [7:0]  desc_load;
    logic [63:0] desc_data;
    logic [47:0] freed_gray;
    logic [63:0] table_read_data;

    logic [71:0] read_pointer_link;
    logic [71:0] fill;
    logic [7:0]  buf_valid;
    logic [31:0] buf_data [CHANNELS];
    logic [7:0]  buf_pop = '0;
    logic [7:0]  entry_taken = '0;

    logic        credit_valid;
    logic [2:0]  credit_channel;
    logic        credit_kind;

    /* verilator lint_off UNUSEDSIGNAL */
    logic        clk_spi;
    logic        clk_ser;
    logic        ser_phase;
    logic        ser_clk_out;
    logic        rst_core_reg_n;
    logic        rst_spi_n;
    logic        scan_en;
    logic        bist_mode;
    logic [31:0] buffer_read_data [CHANNELS];
    /* verilator lint_on UNUSEDSIGNAL */

    // Units under test, wired as in the core
    pg_clock_reset u_clock_reset (
        .core_clk(core_clk),
        .link_clk(link_clk),
        .spi_sclk(1'b0),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .test_se(1'b0),
        .datapath_reset(datapath_reset),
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

    pg_link_rx u_link_rx (
        .clk(clk_link),
        .rst_n(rst_link_n),
        .core_ready(link_sees_core_ready),
        .link_valid(link_valid),
        .link_data(link_data),
        .buffer_write(buffer_write),
        .buffer_data(buffer_data),
        .desc_push(desc_push),
        .desc_channel(desc_push_channel),
        .desc_data(desc_push_data),
        .restart_seen(restart_seen),
        .header_error(header_error_link)
    );

    pg_credit_return u_credit_return (
        .clk(clk_link),
        .rst_n(rst_link_n),
        .core_ready(link_sees_core_ready),
        .restart_seen(restart_seen),
        .read_pointer(read_pointer_link),
        .freed_gray(freed_gray),
        .credit_valid(credit_valid),
        .credit_channel(credit_channel),
        .credit_kind(credit_kind)
    );

    pg_desc_fifo u_desc_fifo (
        .clk_link(clk_link),
        .rst_link_n(rst_link_n),
        .push(desc_push),
        .push_channel(desc_push_channel),
        .push_descriptor(desc_push_data),
        .overflow(fifo_overflow),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .available(queue_available),
        .pop_channel(queue_channel),
        .pop_descriptor(queue_descriptor),
        .pop(queue_pop)
    );

    pg_desc_table u_desc_table (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .queue_available(queue_available),
        .queue_channel(queue_channel),
        .queue_descriptor(queue_descriptor),
        .queue_pop(queue_pop),
        .overflow(table_overflow),
        .ring_ready(ring_ready),
        .read_allowed(read_allowed),
        .read_grant(read_grant),
        .desc_load(desc_load),
        .desc_data(desc_data),
        .freed_gray(freed_gray),
        .bist_enable(1'b0),
        .bist_write(1'b0),
        .bist_read(1'b0),
        .bist_address(8'h00),
        .bist_data(64'h0),
        .read_data(table_read_data)
    );

    pg_desc_fetch #(
        .LOOKAHEAD(LOOKAHEAD)
    ) u_desc_fetch (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .ring_ready(ring_ready),
        .read_allowed(read_allowed),
        .entry_taken(entry_taken),
        .read_grant(read_grant)
    );

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        pg_gearbox u_gearbox (
            .clk_link(clk_link),
            .rst_link_n(rst_link_n),
            .write_request(buffer_write[c]),
            .write_data(buffer_data),
            .overflow(buffer_overflow[c]),
            .read_pointer_link(read_pointer_link[9*c +: 9]),
            .clk_core(clk_core),
            .rst_core_n(rst_core_n),
            .buf_valid(buf_valid[c]),
            .buf_data(buf_data[c]),
            .buf_pop(buf_pop[c]),
            .fill(fill[9*c +: 9]),
            .bist_enable(1'b0),
            .bist_write(1'b0),
            .bist_read(1'b0),
            .bist_address(8'h00),
            .bist_data(32'h0),
            .read_data(buffer_read_data[c])
        );
    end

    pg_event_sync u_header_error_sync (
        .source_clk(clk_link),
        .source_rst_n(rst_link_n),
        .event_in(header_error_link),
        .target_clk(clk_core),
        .target_rst_n(rst_core_n),
        .event_out(header_error_event)
    );

    pg_event_sync u_overflow_sync (
        .source_clk(clk_link),
        .source_rst_n(rst_link_n),
        .event_in(fifo_overflow | (buffer_overflow != '0)),
        .target_clk(clk_core),
        .target_rst_n(rst_core_n),
        .event_out(link_overflow_event)
    );

    // Bookkeeping
    int passed = 0;
    int failed = 0;
    bit wrong_expectation = 1'b0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %t: %s", $time, what);
        end
    endtask

    // FPGA model: stream packer, credits and expected data
    logic [63:0] stream_bits [CHANNELS];
    int          stream_count [CHANNELS];
    logic [31:0] expected_words [CHANNELS][$];
    logic [63:0] expected_descriptors [CHANNELS][$];
    int          data_credit [CHANNELS];
    int          slot_credit [CHANNELS];
    int          words_sent [CHANNELS];
    int          descriptors_sent [CHANNELS];

    // Observations on the chip side
    int          words_popped [CHANNELS];
    int          descriptors_loaded [CHANNELS];
    int          lookahead_held [CHANNELS];
    int          data_credits_seen [CHANNELS];
    int          slot_credits_seen [CHANNELS];
    int          markers_seen = 0;
    int          markers_at_restart = 0;
    int          last_marker_cycle = -1;
    int          marker_spacing_errors = 0;
    int          credits_before_restart = 0;
    int          header_errors_seen = 0;
    int          overflows_seen = 0;
    int          pop_gap_violations = 0;
    int          lookahead_violations = 0;
    int          data_mismatches = 0;
    int          descriptor_mismatches = 0;
    int          link_cycle = 0;
    bit          consume_data [CHANNELS];
    bit          take_entries [CHANNELS];
    bit          idle_link_pattern = 1'b1;
    bit          allow_pauses = 1'b0;

    function automatic void model_reset();
        for (int c = 0; c < CHANNELS; c++) begin
            stream_bits[c] = '0;
            stream_count[c] = 0;
            expected_words[c].delete();
            expected_descriptors[c].delete();
            data_credit[c] = DATA_CREDIT;
            slot_credit[c] = SLOT_CREDIT;
            words_sent[c] = 0;
            descriptors_sent[c] = 0;
            words_popped[c] = 0;
            descriptors_loaded[c] = 0;
            lookahead_held[c] = 0;
            data_credits_seen[c] = 0;
            slot_credits_seen[c] = 0;
        end
    endfunction

    function automatic void model_append(input int c, input logic [23:0] bits, input int count);
        for (int i = 0; i < count; i++) begin
            stream_bits[c][stream_count[c]] = bits[i];
            stream_count[c]++;
            if (stream_count[c] == 32) begin
                expected_words[c].push_back(stream_bits[c][31:0]);
                words_sent[c]++;
                stream_bits[c] = '0;
                stream_count[c] = 0;
            end
        end
    endfunction

    function automatic void model_flush(input int c);
        if (stream_count[c] != 0) begin
            expected_words[c].push_back(stream_bits[c][31:0]);
            words_sent[c]++;
            stream_bits[c] = '0;
            stream_count[c] = 0;
        end
    endfunction

    function automatic int frame_cost(input int c, input int bits, input bit flush);
        int total;
        total = stream_count[c] + bits;
        return total / 32 + ((flush && (total % 32) != 0) ? 1 : 0);
    endfunction

    // Link driver, changing on the falling edge
    task automatic link_idle(input int cycles);
        repeat (cycles) begin
            @(negedge link_clk);
            link_valid <= 1'b0;
            link_data <= idle_link_pattern ? 24'($urandom) : '0;
        end
    endtask

    task automatic link_word(input logic [23:0] word);
        if (allow_pauses) begin
            while ($urandom_range(0, 5) == 0) begin
                link_idle($urandom_range(1, 6));
            end
        end
        @(negedge link_clk);
        link_valid <= 1'b1;
        link_data <= word;
    endtask

    function automatic logic [23:0] header(input logic [1:0] kind, input int c, input bit flush, input int bits);
        return {4'b1010, kind, 3'(c), flush, 5'($urandom), 9'(bits)};
    endfunction

    task automatic send_restart();
        link_word(header(2'd2, $urandom_range(0, 7), 1'b0, $urandom_range(0, 511)));
    endtask

    // Send a data frame and add its bits to the model when counted is set
    task automatic send_data(input int c, input int bits, input bit flush, input bit counted);
        logic [23:0] payload;
        int          left;
        int          take;
        link_word(header(2'd0, c, flush, bits));
        left = bits;
        while (left > 0) begin
            payload = 24'($urandom);
            take = (left > 24) ? 24 : left;
            if (counted) begin
                model_append(c, payload, take);
            end
            link_word(payload);
            left -= take;
        end
        if (counted && flush) begin
            model_flush(c);
        end
    endtask

    task automatic send_descriptor(input int c, input logic [63:0] value, input bit counted);
        link_word(header(2'd1, c, 1'($urandom), $urandom_range(0, 511)));
        link_word(value[23:0]);
        link_word(value[47:24]);
        link_word({8'($urandom), value[63:48]});
        if (counted) begin
            expected_descriptors[c].push_back(value);
            descriptors_sent[c]++;
        end
    endtask

    // Credit and marker monitor on the link clock
    always @(negedge link_clk) begin
        link_cycle <= link_cycle + 1;
        if (credit_valid) begin
            if (!restart_seen) begin
                credits_before_restart++;
            end
            if (credit_kind) begin
                slot_credit[credit_channel] += 1;
                slot_credits_seen[credit_channel]++;
            end else begin
                data_credit[credit_channel] += 8;
                data_credits_seen[credit_channel]++;
            end
        end else if (credit_kind) begin
            if (last_marker_cycle >= 0 && link_cycle - last_marker_cycle != 16) begin
                marker_spacing_errors++;
                $display("FAIL at %t: marker after %0d cycles", $time, link_cycle - last_marker_cycle);
            end
            markers_seen++;
            last_marker_cycle = link_cycle;
        end
    end

    // Channel model on the core clock: pops words and takes descriptors
    int pop_gap [CHANNELS];
    bit pop_gap_armed [CHANNELS];

    always @(negedge core_clk) begin
        logic [31:0] wanted;
        for (int c = 0; c < CHANNELS; c++) begin
            buf_pop[c] <= 1'b0;
            entry_taken[c] <= 1'b0;
            if (!rst_core_n) begin
                pop_gap_armed[c] = 1'b0;
                continue;
            end

            // After a pop with more words held, the next word must show within 4 cycles
            if (pop_gap_armed[c]) begin
                if (buf_valid[c]) begin
                    pop_gap_armed[c] = 1'b0;
                end else begin
                    pop_gap[c]++;
                    if (pop_gap[c] > 4) begin
                        pop_gap_violations++;
                        pop_gap_armed[c] = 1'b0;
                        $display("FAIL at %t: channel %0d head missing for %0d cycles", $time, c, pop_gap[c]);
                    end
                end
            end

            if (buf_valid[c] && consume_data[c] && $urandom_range(0, 2) != 0) begin
                buf_pop[c] <= 1'b1;
                words_popped[c]++;
                if (expected_words[c].size() == 0) begin
                    data_mismatches++;
                    $display("FAIL at %t: channel %0d word %h not sent", $time, c, buf_data[c]);
                end else begin
                    wanted = expected_words[c].pop_front();
                    if (wrong_expectation && c == 3 && words_popped[c] == 10) begin
                        wanted[0] = ~wanted[0];
                    end
                    if (buf_data[c] !== wanted) begin
                        data_mismatches++;
                        $display("FAIL at %t: channel %0d word %0d is %h, expected %h", $time, c,
                                 words_popped[c] - 1, buf_data[c], wanted);
                    end
                end
                pop_gap_armed[c] = fill[9*c +: 9] >= 9'd2;
                pop_gap[c] = 0;
            end

            if (desc_load[c]) begin
                descriptors_loaded[c]++;
                lookahead_held[c]++;
                if (lookahead_held[c] > LOOKAHEAD) begin
                    lookahead_violations++;
                    $display("FAIL at %t: channel %0d lookahead overfilled", $time, c);
                end
                if (expected_descriptors[c].size() == 0) begin
                    descriptor_mismatches++;
                    $display("FAIL at %t: channel %0d descriptor %h not sent", $time, c, desc_data);
                end else if (desc_data !== expected_descriptors[c].pop_front()) begin
                    descriptor_mismatches++;
                    $display("FAIL at %t: channel %0d descriptor %h out of order", $time, c, desc_data);
                end
            end else if (lookahead_held[c] > 0 && take_entries[c] && $urandom_range(0, 3) == 0) begin
                entry_taken[c] <= 1'b1;
                lookahead_held[c]--;
            end
        end
    end

    // Event monitor on the core clock
    always @(posedge clk_core) begin
        if (header_error_event) begin
            header_errors_seen++;
        end
        if (link_overflow_event || table_overflow) begin
            overflows_seen++;
        end
    end

    // Restart handshake after a reset
    task automatic restart_link();
        int markers_before;
        int wait_cycles;
        // Wait for the first marker, then check it repeats
        wait_cycles = 0;
        while (markers_seen == 0 && wait_cycles < 200) begin
            link_idle(1);
            wait_cycles++;
        end
        check(markers_seen > 0, "restart marker after reset");
        link_idle(40);
        check(markers_seen >= 3, "restart marker repeats every 16 cycles");
        check(marker_spacing_errors == 0, "marker spacing of 16 link cycles");

        // A word of a restart header's pattern after a frame's longest pause is a payload word
        link_word(header(2'd0, 1, 1'b0, 72));
        link_word(24'($urandom));
        link_idle(MAX_PAUSE);
        link_word(header(2'd2, 0, 1'b0, 0));
        link_word(24'($urandom));
        link_idle(2);
        check(!restart_seen, $sformatf("restart pattern in a frame paused %0d cycles not taken", MAX_PAUSE));

        // A restart frame one cycle short of the gap is dropped
        link_idle(RESTART_GAP - 3);
        send_restart();
        link_idle(2);
        check(!restart_seen, $sformatf("restart frame after a %0d-cycle gap dropped", RESTART_GAP - 1));
        markers_before = markers_seen;
        link_idle(40);
        check(markers_seen > markers_before, "markers go on after a dropped restart frame");

        // A restart frame after exactly the gap is taken and ends the markers
        link_word(header(2'd0, 6, 1'b0, 24));
        link_word(24'($urandom));
        link_idle(RESTART_GAP);
        send_restart();
        link_idle(3);
        check(restart_seen, $sformatf("restart frame after a %0d-cycle gap taken", RESTART_GAP));
        markers_before = markers_seen;
        link_idle(40);
        check(markers_seen == markers_before, "no marker after the restart frame");
        markers_at_restart = markers_seen;
        check(credits_before_restart == 0, "no credit before the restart frame");
    endtask

    // Header in error, followed by words that must be dropped
    task automatic send_bad_header();
        logic [23:0] bad;
        bit          pauses;
        pauses = allow_pauses;
        allow_pauses = 1'b0;
        bad = header(2'd0, $urandom_range(0, 7), 1'b0, $urandom_range(0, 384));
        case ($urandom_range(0, 2))
            0: bad[23:20] = 4'b1010 ^ 4'($urandom_range(1, 15));
            1: bad[19:18] = 2'd3;
            default: bad[8:0] = 9'($urandom_range(385, 511));
        endcase
        link_word(bad);
        send_data($urandom_range(0, 7), $urandom_range(1, 100), 1'b1, 1'b0);
        link_idle(MAX_PAUSE);
        send_data($urandom_range(0, 7), $urandom_range(1, 100), 1'b1, 1'b0);
        link_idle(RESTART_GAP);
        allow_pauses = pauses;
    endtask

    // After a header error, a frame that follows a pause's length of idle cycles is dropped, and one that
    // follows the full gap is taken. Channel 6 holds its words, so FILL counts the frame taken.
    task automatic header_error_gaps();
        int errors_before;
        errors_before = header_errors_seen;
        consume_data[6] = 1'b0;
        link_word(header(2'd3, 6, 1'b0, 0));
        link_word(24'($urandom));
        link_idle(MAX_PAUSE);
        send_data(6, 48, 1'b1, 1'b0);
        link_idle(RESTART_GAP);
        data_credit[6] -= frame_cost(6, 40, 1'b1);
        send_data(6, 40, 1'b1, 1'b1);
        link_idle(20);
        check(header_errors_seen == errors_before + 1, "one header error event for a kind 3 header");
        check(fill[9*6 +: 9] == 9'(expected_words[6].size()),
              $sformatf("after a header error, the frame after %0d idle cycles dropped and the one after %0d taken (FILL %0d, %0d words expected)",
                        MAX_PAUSE, RESTART_GAP, fill[9*6 +: 9], expected_words[6].size()));
        consume_data[6] = 1'b1;
    endtask

    // Random frames within the credits
    task automatic run_traffic(input int frames, input bit with_errors);
        int  c;
        int  bits;
        bit  flush;
        bit  sent;
        int  errors_before;
        int  errors_sent;
        int  frame;
        errors_before = header_errors_seen;
        errors_sent = 0;
        frame = 0;
        while (frame < frames) begin
            if (with_errors && $urandom_range(0, 29) == 0) begin
                send_bad_header();
                errors_sent++;
                frame++;
                continue;
            end
            sent = 1'b0;
            c = $urandom_range(0, 7);
            for (int tries = 0; tries < CHANNELS && !sent; tries++) begin
                c = (c + 1) % CHANNELS;
                if ($urandom_range(0, 3) == 0) begin
                    if (slot_credit[c] > 0) begin
                        slot_credit[c]--;
                        send_descriptor(c, {$urandom, $urandom}, 1'b1);
                        sent = 1'b1;
                    end
                end else begin
                    bits = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 384);
                    flush = $urandom_range(0, 3) == 0;
                    if (data_credit[c] >= frame_cost(c, bits, flush)) begin
                        data_credit[c] -= frame_cost(c, bits, flush);
                        send_data(c, bits, flush, 1'b1);
                        sent = 1'b1;
                    end
                end
            end
            if (sent) begin
                frame++;
            end else begin
                link_idle(8);
            end
        end
        link_idle(20);
        if (with_errors) begin
            $display("  %0d frames with %0d bad headers sent", frames, errors_sent);
        end
        check(header_errors_seen - errors_before == errors_sent, "one header error event per bad header");
    endtask

    // Let the channels take everything, then compare counts and credits
    task automatic drain();
        int  wait_cycles;
        bit  busy;
        for (int c = 0; c < CHANNELS; c++) begin
            consume_data[c] = 1'b1;
            take_entries[c] = 1'b1;
        end
        wait_cycles = 0;
        do begin
            link_idle(10);
            wait_cycles += 10;
            busy = 1'b0;
            for (int c = 0; c < CHANNELS; c++) begin
                busy |= expected_words[c].size() != 0;
                busy |= expected_descriptors[c].size() != 0;
                busy |= lookahead_held[c] != 0;
            end
        end while (busy && wait_cycles < 20000);
        link_idle(100);
        for (int c = 0; c < CHANNELS; c++) begin
            check(expected_words[c].size() == 0, $sformatf("channel %0d received all %0d words", c, words_sent[c]));
            check(expected_descriptors[c].size() == 0, $sformatf("channel %0d received all descriptors", c));
            check(fill[9*c +: 9] == 9'd0, $sformatf("channel %0d fill back to 0", c));
            check(data_credit[c] == DATA_CREDIT - words_popped[c] % 8,
                  $sformatf("channel %0d data credit %0d after %0d words", c, data_credit[c], words_popped[c]));
            check(slot_credit[c] == SLOT_CREDIT,
                  $sformatf("channel %0d descriptor credit %0d after %0d descriptors", c, slot_credit[c],
                            descriptors_loaded[c]));
        end
        check(data_mismatches == 0, "every buffer word as sent");
        check(descriptor_mismatches == 0, "every descriptor as sent, in order");
        check(pop_gap_violations == 0, "next word shows within 4 cycles of a pop");
        check(lookahead_violations == 0, "lookahead never overfilled");
        check(overflows_seen == 0, "no overflow within the credits");
        check(markers_seen == markers_at_restart, "no marker during traffic");
    endtask

    // Datapath reset from the register, in the middle of a frame
    task automatic datapath_reset_mid_frame();
        allow_pauses = 1'b0;
        link_word(header(2'd0, 4, 1'b1, 200));
        link_word(24'($urandom));
        link_word(24'($urandom));
        @(negedge link_clk);
        datapath_reset = 1'b1;
        link_word(24'($urandom));
        link_word(24'($urandom));
        link_idle(5);
        model_reset();
        markers_seen = 0;
        last_marker_cycle = -1;
        overflows_seen = 0;
        data_mismatches = 0;
        descriptor_mismatches = 0;
        datapath_reset = 1'b0;

        // Idle cycles in reset do not count towards the gap
        while (!(rst_link_n && link_sees_core_ready)) link_idle(1);
        link_idle(RESTART_GAP - 3);
        send_restart();
        link_idle(2);
        check(!restart_seen, "restart frame after a gap that began in reset dropped");
        link_idle(3);
        check(buf_valid == 8'h00 && fill == '0, "buffers empty after the datapath reset");
        check(ring_ready == 8'h00 && !queue_available, "descriptor queue and table empty after the datapath reset");
        check(!restart_seen, "restart frame needed again after the datapath reset");
    endtask

    initial begin
        int link_overflows;
        int table_overflows;
        $timeformat(-9, 1, " ns", 1);
        if ($test$plusargs("wrong_expectation")) begin
            wrong_expectation = 1'b1;
        end
        model_reset();
        for (int c = 0; c < CHANNELS; c++) begin
            consume_data[c] = 1'b1;
            take_entries[c] = 1'b1;
        end

        $display("reset and restart handshake");
        link_idle(5);
        rst_n = 1'b1;
        for (int i = 0; i < 8; i++) begin
            link_word(header(2'd2, 0, 1'b0, 0));
        end
        link_idle(1);
        check(!restart_seen, "words around the reset release ignored");
        restart_link();

        $display("frames after a header error");
        header_error_gaps();

        $display("random traffic with bad headers");
        allow_pauses = 1'b1;
        run_traffic(400, 1'b1);

        $display("stalled channels fill their buffers");
        consume_data[2] = 1'b0;
        consume_data[5] = 1'b0;
        take_entries[6] = 1'b0;
        run_traffic(700, 1'b0);
        check(fill[9*2 +: 9] > 9'd200, $sformatf("channel 2 buffer filled to %0d words", fill[9*2 +: 9]));

        $display("drain and credit balance");
        drain();

        $display("writes beyond the credits");
        allow_pauses = 1'b0;
        consume_data[0] = 1'b0;
        take_entries[1] = 1'b0;
        link_overflows = 0;
        for (int i = 0; i < 24; i++) begin
            send_data(0, 384, 1'b0, 1'b0);
        end
        link_idle(20);
        link_overflows = overflows_seen;
        check(link_overflows > 0, "buffer overflow reported");
        for (int i = 0; i < 40; i++) begin
            send_descriptor(1, {$urandom, $urandom}, 1'b1);
        end
        link_idle(40);
        table_overflows = overflows_seen - link_overflows;
        check(table_overflows > 0, "descriptor slot overflow reported");
        check(fill[8:0] == 9'd256, "full buffer holds 256 words");

        $display("datapath reset in mid-frame");
        datapath_reset_mid_frame();
        for (int c = 0; c < CHANNELS; c++) begin
            consume_data[c] = 1'b1;
            take_entries[c] = 1'b1;
        end
        restart_link();
        allow_pauses = 1'b1;
        run_traffic(150, 1'b0);
        drain();

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "link unit test failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $fatal(1, "watchdog expired");
    end

endmodule
