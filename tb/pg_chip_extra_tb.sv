// Pattern chip testbench for the overflow cases that the main bench leaves out
//
//   +test=overflow_restart  words past every credit before the restart frame, full rate right after it,
//                           the stop after a restart, a restart frame while stopped, the stop ended by
//                           DATAPATH_RESET and by rst_n
//   +test=overflow_reset    an overflow at a swept distance before the datapath reset that a CONTROL
//                           write starts, through the buffer's toggle and the descriptor queue's pointers
//   +test=overflow_bist     an overflow while BIST runs in bist mode
//   +test=overflow_capture  an overflow in scan capture
//
// The FPGA model, the SPI master and the clocks follow tb/pg_chip_tb.sv. The pins are checked UI by UI
// against bursts of one segment each, sent whole before their descriptor, so no channel may stall.

`timescale 1ns/1ps

`define BENCH_ERROR(MESSAGE) begin errors++; $error MESSAGE; if (errors >= 100) finish_run(); end

module pg_chip_extra_tb;

    localparam int CHANNELS = 8;
    localparam real LINK_PERIOD = 10.0;
    localparam real LINK_OFFSET = 3.217;
    localparam real LINK_SLIDE = 0.05;
    localparam real SCLK_HALF = 20.0;
    localparam int STOP_MIN = 6;
    localparam int STOP_MAX = 8;
    localparam int RESTART_GAP = 16;

    // Part under test. BIST counts from the rise of rst_n to irq: the March C- schedule of the buffers and 10
    // cycles of reset release, set-up, drain and STATUS. The deep buffers take 11 cycles an address in each
    // of three backgrounds, with a turnaround cycle between elements and between backgrounds.
    localparam logic [15:0] ID_150MHZ = 16'h5047;
    localparam logic [15:0] ID_DEEP = 16'h5044;
`ifdef PG_CHIP_DEEP
    localparam string PART = "pg_chip_deep";
    localparam logic [15:0] PART_ID = ID_DEEP;
    localparam int BUFFER_WORDS = 512;
    localparam int BIST_CYCLES = 3 * (11 * BUFFER_WORDS + 6) - 1 + 10;
`else
    localparam string PART = "pg_chip";
    localparam logic [15:0] PART_ID = ID_150MHZ;
    localparam int BUFFER_WORDS = 256;
    localparam int BIST_CYCLES = 4 * 10 * BUFFER_WORDS + 10;
`endif
    localparam int BUFFER_BITS = 32 * BUFFER_WORDS;

    localparam int REG_ID = 'h00;
    localparam int REG_CONTROL = 'h01;
    localparam int REG_STATUS = 'h02;
    localparam int REG_IRQ_ENABLE = 'h03;
    localparam int REG_CHANNEL_ACTIVE = 'h05;
    localparam int REG_BIST_RESULT = 'h06;
    localparam int REG_LINK_STATE = 'h07;
    localparam int REG_FILL = 'h10;

    // Chip pins
    logic core_clk;
    logic rst_n;
    logic trigger;
    logic test_mode;
    logic test_se;
    logic link_clk;
    logic link_valid;
    logic [23:0] link_data;
    logic credit_valid;
    logic [2:0] credit_channel;
    logic credit_kind;
    logic [31:0] ser_data;
    logic ser_valid;
    logic ser_clk;
    logic spi_sclk;
    logic spi_cs_n;
    logic spi_mosi;
    logic spi_miso;
    logic irq;

`ifdef PG_CHIP_DEEP
    pg_chip_deep dut (
`else
    pg_chip dut (
`endif
        .core_clk(core_clk),
        .rst_n(rst_n),
        .trigger(trigger),
        .test_mode(test_mode),
        .test_se(test_se),
        .link_clk(link_clk),
        .link_valid(link_valid),
        .link_data(link_data),
        .credit_valid(credit_valid),
        .credit_channel(credit_channel),
        .credit_kind(credit_kind),
        .ser_data(ser_data),
        .ser_valid(ser_valid),
        .ser_clk(ser_clk),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq(irq)
    );

    // Run state
    string test_name;
    int errors = 0;
    real core_period = 6.6666;
    real core_half = 0.0;
    bit link_on_core = 0;
    real link_slide = 0.0;
    longint core_edges = 0;
    longint link_cycle = 0;
    realtime core_edge_time = 0;
    realtime link_edge_time = 0;
    bit judging = 0;
    bit play_judged = 1;
    bit [7:0] pins_hidden = '0;
    int irq_expect = -1;
    bit irq_wrong = 0;
    longint reset_rise_edge = 0;
    longint irq_rise_edge = -1;

    // Clocks. In test mode the link runs on core_clk, so the FPGA follows core_clk edges.
    initial begin
        core_clk = 0;
        wait (core_half > 0.0);
        forever #(core_half) core_clk = ~core_clk;
    end

    initial begin
        link_clk = 0;
        #(LINK_OFFSET);
        forever begin
            if (link_on_core) begin
                @(posedge core_clk);
                link_clk = 1;
                @(negedge core_clk);
                link_clk = 0;
                #(core_half - 0.5);
                sample_credit_port();
            end else begin
                #(LINK_PERIOD / 2.0 - 0.5 + link_slide);
                sample_credit_port();
                #0.5;
                link_clk = 1;
                #(LINK_PERIOD / 2.0);
                link_clk = 0;
            end
        end
    end

    always @(posedge core_clk) begin
        core_edges++;
        core_edge_time = $realtime;
    end

    always @(posedge irq) irq_rise_edge = core_edges;

    // FPGA streams and credits
    typedef enum int {F_OFF, F_WAIT, F_GAP, F_RUN} fpga_state_t;

    fpga_state_t fpga_state = F_OFF;
    logic [26:0] link_q[$];
    bit ignore_markers = 0;
    int gap_left = 0;
    longint restart_sent = -1;
    logic next_valid;
    logic [23:0] next_data;
    int data_credit[CHANNELS];
    int desc_credit[CHANNELS];
    longint words_sent[CHANNELS];
    longint words_credited[CHANNELS];
    longint descs_sent[CHANNELS];
    longint descs_credited[CHANNELS];
    bit stream[CHANNELS][$];

    // The write edge of the word past the room is watched
    longint watch_cycle = -1;
    realtime watch_time = 0;
    longint watch_edge = -1;

    function automatic logic [23:0] header_word(int kind, int c, bit flush, int count);
        logic [23:0] word;
        word[23:20] = 4'b1010;
        word[19:18] = 2'(kind);
        word[17:15] = 3'(c);
        word[14] = flush;
        word[13:9] = 5'($urandom);
        word[8:0] = 9'(count);
        return word;
    endfunction

    // Credits and stream positions of an FPGA that has just restarted
    function automatic void fpga_restart_counts();
        for (int c = 0; c < CHANNELS; c++) begin
            data_credit[c] = BUFFER_WORDS;
            desc_credit[c] = 32;
            words_sent[c] = 0;
            words_credited[c] = 0;
            descs_sent[c] = 0;
            descs_credited[c] = 0;
            stream[c].delete();
        end
    endfunction

    // A marker seen while a restart is in progress belongs to it; a late FPGA goes on with its old words
    function automatic void fpga_marker();
        if (fpga_state == F_OFF || fpga_state == F_GAP) return;
        if (restart_sent >= 0 && link_cycle <= restart_sent + 32) return;
        if (ignore_markers) return;
        link_q.delete();
        fpga_restart_counts();
        gap_left = RESTART_GAP + int'($urandom % 3);
        fpga_state = F_GAP;
    endfunction

    // Next link word, driven 2 ns after this edge
    function automatic void fpga_cycle();
        next_valid = 0;
        next_data = 24'($urandom);
        if (fpga_state == F_GAP) begin
            if (gap_left > 0) begin
                gap_left--;
            end else begin
                next_valid = 1;
                next_data = header_word(2, int'($urandom % 8), 1'($urandom), int'($urandom % 512));
                fpga_state = F_RUN;
                restart_sent = link_cycle + 1;
            end
        end else if (fpga_state == F_RUN && link_q.size() > 0) begin
            logic [26:0] entry;
            entry = link_q.pop_front();
            next_valid = entry[24];
            next_data = entry[23:0];
            // Sampled at the next edge; a buffer word is written on the third edge after that, a
            // descriptor enters the queue on the second edge after the one that samples its third word
            if (entry[26:25] != 0) watch_cycle = link_cycle + 1 + (entry[26:25] == 2'd1 ? 3 : 2);
        end
    endfunction

    function automatic void queue_descriptor(int c, int unsigned length, int unsigned step, bit last);
        logic [63:0] d;
        d = '0;
        d[24:0] = 25'(step);
        d[48:25] = 24'(length);
        d[50] = last;
        link_q.push_back({2'b00, 1'b1, header_word(1, c, 1'($urandom), int'($urandom % 512))});
        link_q.push_back({2'b00, 1'b1, d[23:0]});
        link_q.push_back({2'b00, 1'b1, d[47:24]});
        link_q.push_back({2'b00, 1'b1, 8'($urandom), d[63:48]});
        desc_credit[c]--;
        descs_sent[c]++;
    endfunction

    // Data frame of random bits that no pin shows
    function automatic void queue_fill_frame(int c, int count, bit flush);
        link_q.push_back({2'b00, 1'b1, header_word(0, c, flush, count)});
        for (int w = 0; w * 24 < count; w++) link_q.push_back({2'b00, 1'b1, 24'($urandom)});
    endfunction

    // One buffer word: 8 bits, flushed
    function automatic void queue_word(int c);
        queue_fill_frame(c, 8, 1);
        words_sent[c]++;
    endfunction

    // Credit port, sampled just before each rising link edge
    typedef enum int {R_RUN, R_SETTLE, R_HELD, R_RELEASED} reset_phase_t;

    reset_phase_t reset_phase = R_HELD;
    longint settle_until;
    longint marker_deadline;
    longint last_marker = -1;
    bit sample_valid;
    logic [2:0] sample_channel;
    logic sample_kind;

    function automatic void sample_credit_port();
        sample_valid = credit_valid;
        sample_channel = credit_channel;
        sample_kind = credit_kind;
    endfunction

    function automatic void credit_monitor();
        bit marker;
        if (!judging) return;
        marker = !sample_valid && sample_kind;
        if (reset_phase == R_SETTLE) begin
            if (link_cycle >= settle_until) reset_phase = R_HELD;
            return;
        end
        if (reset_phase == R_HELD) begin
            if (sample_valid || sample_kind)
                `BENCH_ERROR(("link cycle %0d: credit port active in reset (valid %b kind %b)", link_cycle, sample_valid, sample_kind))
            return;
        end
        if (reset_phase == R_RELEASED && restart_sent >= 0 && link_cycle >= restart_sent) reset_phase = R_RUN;
        if (reset_phase == R_RELEASED) begin
            if (sample_valid)
                `BENCH_ERROR(("link cycle %0d: credit (channel %0d kind %0d) before the restart frame", link_cycle, sample_channel, sample_kind))
            if (!marker && last_marker < 0 && link_cycle > marker_deadline) begin
                `BENCH_ERROR(("link cycle %0d: no restart marker since the reset ended", link_cycle))
                marker_deadline = 64'h3FFF_FFFF_FFFF_FFFF;
            end
            if (marker && last_marker >= 0 && link_cycle - last_marker != 16)
                `BENCH_ERROR(("link cycle %0d: restart marker %0d cycles after the previous one, expected 16", link_cycle, link_cycle - last_marker))
            if (!marker && last_marker >= 0 && link_cycle - last_marker == 16)
                `BENCH_ERROR(("link cycle %0d: restart marker missing 16 cycles after the previous one", link_cycle))
            if (marker) begin
                last_marker = link_cycle;
                fpga_marker();
            end
            return;
        end
        // A marker already on its way when the restart frame arrived is ignored; no other marker may come
        if (marker) begin
            if (link_cycle > restart_sent + 32)
                `BENCH_ERROR(("link cycle %0d: restart marker %0d cycles after the restart frame, with no reset", link_cycle, link_cycle - restart_sent))
            return;
        end
        if (!sample_valid) return;
        if (sample_kind == 0) begin
            data_credit[sample_channel] += 8;
            words_credited[sample_channel] += 8;
            if (words_credited[sample_channel] > words_sent[sample_channel])
                `BENCH_ERROR(("link cycle %0d: channel %0d data credit for %0d words, %0d sent", link_cycle, sample_channel, words_credited[sample_channel], words_sent[sample_channel]))
        end else begin
            desc_credit[sample_channel] += 1;
            descs_credited[sample_channel] += 1;
            if (descs_credited[sample_channel] > descs_sent[sample_channel])
                `BENCH_ERROR(("link cycle %0d: channel %0d descriptor credit %0d, %0d sent", link_cycle, sample_channel, descs_credited[sample_channel], descs_sent[sample_channel]))
        end
    endfunction

    // Pin checker. A burst is one segment with the last flag, its first bit 1, all of it in the buffer
    // before its descriptor, so it plays from UI0 of a cycle without a stall.
    typedef struct {
        longint first;
        int unsigned length;
        int unsigned step;
    } burst_t;

    burst_t bursts[CHANNELS][$];
    bit playing[CHANNELS];
    int ui_index[CHANNELS];
    bit lost[CHANNELS];

    // Overflow stop
    longint overflow_edge = -1;
    bit stop_required = 0;
    bit pins_stopped = 0;
    bit last_valid = 0;
    longint valid_words = 0;
    int stop_latencies[$];

    function automatic bit ui_bit(int c, longint first, int unsigned step, int k);
        longint offset;
        offset = (longint'(k) * longint'(step)) >> 24;
        return stream[c][first + offset];
    endfunction

    function automatic void checker_reset();
        for (int c = 0; c < CHANNELS; c++) begin
            bursts[c].delete();
            playing[c] = 0;
            ui_index[c] = 0;
            lost[c] = 0;
        end
        overflow_edge = -1;
        stop_required = 0;
        pins_stopped = 0;
        last_valid = 0;
    endfunction

    // One core cycle of one channel; 1 when it shows UIs of a burst
    function automatic bit check_channel(int c, bit u0, bit u1, longint cycle);
        burst_t b;
        bit e0;
        bit e1;
        int k;
        if (lost[c]) return u0 | u1;
        if (!playing[c]) begin
            if (!u0 && !u1) return 0;
            if (bursts[c].size() == 0) begin
                `BENCH_ERROR(("channel %0d core cycle %0d: UIs %b%b with no burst sent", c, cycle, u0, u1))
                lost[c] = 1;
                return 1;
            end
            playing[c] = 1;
            ui_index[c] = 0;
        end
        b = bursts[c][0];
        k = ui_index[c];
        e0 = ui_bit(c, b.first, b.step, k);
        e1 = k + 1 < int'(b.length) ? ui_bit(c, b.first, b.step, k + 1) : 1'b0;
        if (u0 != e0 || u1 != e1) begin
            `BENCH_ERROR(("channel %0d core cycle %0d: UIs %0d and %0d of its burst are %b%b, seen %b%b", c, cycle, k, k + 1, e0, e1, u0, u1))
            lost[c] = 1;
            return 1;
        end
        ui_index[c] = k + 2;
        if (ui_index[c] >= int'(b.length)) begin
            void'(bursts[c].pop_front());
            playing[c] = 0;
        end
        return 1;
    endfunction

    function automatic void note_stop(longint launch);
        int latency;
        latency = int'(launch - overflow_edge);
        pins_stopped = 1;
        if (!last_valid) begin
            $display("stopped pins from core edge %0d, %0d core cycles after the overflow; ser_valid was low before, so the stop latency is not measured", launch, latency);
        end else begin
            $display("overflow written after core edge %0d, first stopped word launched at edge %0d: %0d core cycles", overflow_edge, launch, latency);
            if (latency < STOP_MIN || latency > STOP_MAX)
                `BENCH_ERROR(("playback stopped %0d core cycles after the overflow, expected %0d to %0d", latency, STOP_MIN, STOP_MAX))
            stop_latencies.push_back(latency);
        end
        overflow_edge = -1;
        stop_required = 0;
    endfunction

    // One ser_data word, launched at the core edge 1.5 periods before ser_clk rises. In test mode
    // ser_data[15:0] carry the scan outputs.
    function automatic void check_word(logic [31:0] data, logic valid);
        longint launch;
        logic [31:0] shown;
        bit played;
        bit unknown;
        launch = core_edges - 1;
        shown = test_mode ? data & 32'hFFFF_0000 : data;
        if (valid === 1'b1) valid_words++;
        if (pins_stopped) begin
            if (shown !== 0 || valid !== 0)
                `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b while playback is stopped, expected 0", launch, shown, valid))
            return;
        end
        if (overflow_edge >= 0 && launch > overflow_edge) begin
            if (shown === 0 && valid === 0 && (last_valid || launch - overflow_edge >= STOP_MAX)) begin
                note_stop(launch);
                return;
            end
            if (stop_required && launch - overflow_edge >= STOP_MAX) begin
                `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b %0d core cycles after the overflow, expected the stop within %0d",
                              launch, shown, valid, launch - overflow_edge, STOP_MAX))
                overflow_edge = -1;
                stop_required = 0;
            end
        end
        last_valid = valid === 1'b1;
        if (!play_judged) return;
        played = 0;
        unknown = 0;
        for (int half = 0; half < 2; half++) begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (pins_hidden[c]) continue;
                if (check_channel(c, shown[4 * c + 2 * half], shown[4 * c + 2 * half + 1], launch + half)) played = 1;
                if (lost[c]) unknown = 1;
            end
        end
        if (!unknown && valid !== played)
            `BENCH_ERROR(("core cycle %0d: ser_valid %b in a word %s pattern UIs (%h)", launch, valid, played ? "with" : "without", shown))
    endfunction

    always @(posedge ser_clk) if (judging && rst_n) check_word(ser_data, ser_valid);

    // Start of a datapath reset at the pins: ser_clk, which stays low in reset, falls at a rising core
    // edge or does not rise at the falling edge after it
    bit reset_watch = 0;
    longint reset_edge = -1;
    realtime reset_time = 0;
    logic ser_clk_last = 0;

    always @(negedge ser_clk) begin
        if (reset_watch && reset_edge < 0 && $realtime - core_edge_time < 0.001) begin
            reset_edge = core_edges;
            reset_time = core_edge_time;
        end
    end

    always @(negedge core_clk) begin
        #0.1;
        if (reset_watch && reset_edge < 0 && ser_clk === 1'b0 && ser_clk_last === 1'b0) begin
            reset_edge = core_edges;
            reset_time = core_edge_time;
        end
        ser_clk_last = ser_clk;
    end

    // Link edges: the watched write edge, the credit port, irq and the next FPGA word
    initial begin
        link_valid = 0;
        link_data = '0;
        forever begin
            @(posedge link_clk);
            link_cycle++;
            link_edge_time = $realtime;
            if (link_cycle == watch_cycle) begin
                watch_time = $realtime;
                watch_edge = (link_on_core && core_edge_time != $realtime) ? core_edges + 1 : core_edges;
                overflow_edge = watch_edge;
                watch_cycle = -1;
            end
            credit_monitor();
            if (judging && irq_expect >= 0 && irq !== 1'(irq_expect)) begin
                if (!irq_wrong) `BENCH_ERROR(("link cycle %0d: irq %b, expected %0d", link_cycle, irq, irq_expect))
                irq_wrong = 1;
            end else begin
                irq_wrong = 0;
            end
            fpga_cycle();
            #2.0;
            link_valid = next_valid;
            link_data = next_data;
        end
    end

    // Waits
    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_link(int cycles);
        repeat (cycles) @(posedge link_clk);
    endtask

    // 1 ns after a link edge, where link_cycle counts that edge
    task automatic mid_link_cycle();
        wait_link(1);
        #1.0;
    endtask

    task automatic wait_sent();
        while (link_q.size() > 0) wait_link(1);
    endtask

    task automatic progress(string text);
        $display("[%0.2f us] %s: %s", $realtime / 1000.0, test_name, text);
    endtask

    function automatic void finish_run();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endfunction

    // SPI master, MOSI changing after the falling edge; the 32nd rising edge completes a write
    event spi_frame_edge;

    task automatic spi_frame(input logic [31:0] mosi, output logic [31:0] miso);
        miso = '0;
        spi_sclk = 0;
        spi_mosi = mosi[31];
        spi_cs_n = 0;
        for (int i = 0; i < 32; i++) begin
            #(SCLK_HALF);
            miso[31 - i] = spi_miso;
            spi_sclk = 1;
            if (i == 31) -> spi_frame_edge;
            #(SCLK_HALF);
            spi_sclk = 0;
            if (i < 31) spi_mosi = mosi[30 - i];
        end
        #5.0;
        spi_cs_n = 1;
        spi_mosi = 0;
        #(2.0 * SCLK_HALF - 5.0);
    endtask

    task automatic spi_read(input int address, output logic [15:0] data);
        logic [31:0] miso;
        spi_frame({1'b0, 7'(address), 8'($urandom), 16'($urandom)}, miso);
        data = miso[15:0];
        if (miso[31:16] != 16'h0001)
            `BENCH_ERROR(("SPI read of 0x%02h: MISO bits 31:16 are %h, expected 0001", address, miso[31:16]))
    endtask

    task automatic spi_expect(input int address, input logic [15:0] expected, input string name, input logic [15:0] mask = 16'hFFFF);
        logic [15:0] data;
        spi_read(address, data);
        if ((data & mask) !== (expected & mask))
            `BENCH_ERROR(("%s (0x%02h) reads %h, expected %h", name, address, data & mask, expected & mask))
    endtask

    task automatic spi_write(input int address, input logic [15:0] data);
        logic [31:0] miso;
        spi_frame({1'b1, 7'(address), 8'($urandom), data}, miso);
    endtask

    // Resets
    function automatic void note_reset_start(int settle);
        reset_phase = R_SETTLE;
        settle_until = link_cycle + settle;
        restart_sent = -1;
        last_marker = -1;
    endfunction

    function automatic void note_reset_end();
        reset_phase = R_RELEASED;
        marker_deadline = link_cycle + 40;
        last_marker = -1;
    endfunction

    task automatic chip_reset_assert();
        rst_n = 0;
        note_reset_start(1);
        irq_expect = -1;
        #20.0;
        if (judging && ((test_mode ? ser_data & 32'hFFFF_0000 : ser_data) !== 0 || ser_valid !== 0 || ser_clk !== 0 ||
                        credit_valid !== 0 || credit_kind !== 0 || irq !== 0))
            `BENCH_ERROR(("in rst_n: ser_data %h ser_valid %b ser_clk %b credit %b/%b irq %b, expected 0", ser_data, ser_valid, ser_clk, credit_valid, credit_kind, irq))
        judging = 1;
    endtask

    task automatic chip_reset_release();
        rst_n = 1;
        reset_rise_edge = core_edges;
        irq_rise_edge = -1;
        note_reset_end();
        checker_reset();
        irq_expect = test_se ? -1 : 0;
    endtask

    // A datapath reset acts a few core cycles after the 32nd edge of the CONTROL write, so the credit
    // port's windows and the watch for its start at ser_clk begin at that edge
    task automatic datapath_reset();
        fork
            spi_write(REG_CONTROL, 16'h0001);
            begin
                @(spi_frame_edge);
                note_reset_start(12);
                reset_edge = -1;
                reset_watch = 1;
            end
        join
    endtask

    task automatic datapath_release();
        fork
            spi_write(REG_CONTROL, 16'h0000);
            begin
                @(spi_frame_edge);
                reset_watch = 0;
                note_reset_end();
                checker_reset();
            end
        join
    endtask

    task automatic wait_restart();
        longint deadline;
        deadline = link_cycle + 400;
        while (reset_phase != R_RUN && link_cycle < deadline) wait_link(1);
        if (reset_phase != R_RUN) `BENCH_ERROR(("restart handshake not done in 400 link cycles"))
    endtask

    // Name the part from its ID
    task automatic check_part();
        logic [15:0] id;
        string found;
        spi_read(REG_ID, id);
        found = id == ID_150MHZ ? "pg_chip" : id == ID_DEEP ? "pg_chip_deep" : "no known part";
        progress($sformatf("ID %h: %s; bench built for %s with %0d-word buffers", id, found, PART, BUFFER_WORDS));
        if (id !== PART_ID)
            `BENCH_ERROR(("ID reads %h (%s), expected %h for %s", id, found, PART_ID, PART))
    endtask

    task automatic clear_status(logic [15:0] bits);
        irq_expect = -1;
        spi_write(REG_STATUS, bits);
        wait_core(8);
        irq_expect = 0;
    endtask

    // Bursts and overflows

    function automatic int unsigned length_for_bits(longint bits, int unsigned step);
        return int'(1 + (((bits - 1) << 24) + step - 1) / step);
    endfunction

    // One segment of nbits bits with the last flag: its data frames, then its descriptor. A burst that
    // is not shown plays while playback is stopped.
    task automatic send_burst(int c, int nbits, int unsigned step, bit shown = 1);
        burst_t b;
        int words;
        longint deadline;
        words = (nbits + 31) / 32;
        deadline = link_cycle + 20000;
        while ((data_credit[c] < words || desc_credit[c] < 1) && link_cycle < deadline) wait_link(1);
        if (data_credit[c] < words || desc_credit[c] < 1)
            `BENCH_ERROR(("bench: channel %0d has %0d words and %0d slots of credit for a burst of %0d words", c, data_credit[c], desc_credit[c], words))
        b.first = stream[c].size();
        b.step = step;
        b.length = length_for_bits(nbits, step);
        for (int i = 0; i < nbits; i++) stream[c].push_back(i == 0 ? 1'b1 : 1'($urandom));
        while (stream[c].size() % 32 != 0) stream[c].push_back(1'b0);
        for (int pos = 0; pos < nbits; pos += 384) begin
            int count;
            count = nbits - pos < 384 ? nbits - pos : 384;
            link_q.push_back({2'b00, 1'b1, header_word(0, c, pos + count >= nbits, count)});
            for (int w = 0; w * 24 < count; w++) begin
                logic [23:0] word;
                word = 24'($urandom);
                for (int i = 0; i < 24 && w * 24 + i < count; i++) word[i] = stream[c][b.first + pos + w * 24 + i];
                link_q.push_back({2'b00, 1'b1, word});
            end
        end
        queue_descriptor(c, b.length, step, 1);
        data_credit[c] -= words;
        words_sent[c] += words;
        if (shown) bursts[c].push_back(b);
    endtask

    function automatic int unsigned random_step();
        return 32'h0040_0000 + ($urandom % 32'h00C0_0001);
    endfunction

    task automatic wait_playing(logic [7:0] channels);
        longint deadline;
        bit all;
        deadline = core_edges + 3000;
        all = 0;
        while (!all && core_edges < deadline) begin
            wait_core(8);
            all = 1;
            for (int c = 0; c < CHANNELS; c++) if (channels[c] && !playing[c]) all = 0;
        end
        if (!all) `BENCH_ERROR(("channels %b do not all play 3000 core cycles after their bursts were sent", channels))
    endtask

    task automatic wait_bursts_done(int max_cycles);
        longint deadline;
        bit done;
        deadline = core_edges + max_cycles;
        done = 0;
        while (!done && core_edges < deadline) begin
            wait_core(16);
            done = link_q.size() == 0;
            for (int c = 0; c < CHANNELS; c++) if (bursts[c].size() > 0) done = 0;
        end
        for (int c = 0; c < CHANNELS; c++)
            if (bursts[c].size() > 0)
                `BENCH_ERROR(("channel %0d: %0d bursts not played %0d core cycles after they were sent (at UI %0d of the first)", c, bursts[c].size(), max_cycles, ui_index[c]))
    endtask

    // Every credit back, but for the words below 8 that a channel keeps as its remainder
    task automatic check_credits(logic [7:0] channels);
        wait_link(300);
        for (int c = 0; c < CHANNELS; c++) begin
            if (channels[c] && (desc_credit[c] != 32 || data_credit[c] != BUFFER_WORDS - int'(words_sent[c] % 8)))
                `BENCH_ERROR(("channel %0d: credit %0d words %0d slots at rest after %0d words, expected %0d and 32", c, data_credit[c], desc_credit[c],
                              words_sent[c], BUFFER_WORDS - words_sent[c] % 8))
        end
    endtask

    // A buffer's worth of words for a channel without a descriptor
    task automatic fill_buffer(int c);
        for (int f = 0; f < BUFFER_BITS / 384; f++) queue_fill_frame(c, 384, 0);
        if (BUFFER_BITS % 384 != 0) queue_fill_frame(c, BUFFER_BITS % 384, 0);
        data_credit[c] -= BUFFER_WORDS;
        words_sent[c] += BUFFER_WORDS;
        wait_sent();
        wait_link(20);
    endtask

    // Room left in that buffer: the idle channel reads at most two words ahead of its first bit
    task automatic buffer_room(int c, output int room);
        logic [15:0] fill;
        spi_read(REG_FILL + c, fill);
        room = BUFFER_WORDS - int'(fill);
        $display("channel %0d holds %0d of its %0d words", c, fill, BUFFER_WORDS);
        if (room < 0 || room > 2) begin
            `BENCH_ERROR(("FILL[%0d] reads %0d with %0d words written and no descriptor, expected %0d to %0d", c, fill, BUFFER_WORDS, BUFFER_WORDS - 2, BUFFER_WORDS))
            room = room < 0 ? 0 : 2;
        end
    endtask

    // Descriptors without data for an idle channel until its lookahead and ring are full
    task automatic fill_ring(int c);
        longint deadline;
        deadline = link_cycle + 3000;
        do begin
            while (desc_credit[c] > 0) queue_descriptor(c, 64, 32'h0080_0000, 0);
            wait_sent();
            wait_link(80);
        end while (desc_credit[c] > 0 && link_cycle < deadline);
        if (desc_credit[c] != 0 || descs_sent[c] - descs_credited[c] != 32)
            `BENCH_ERROR(("bench: channel %0d sent %0d descriptors with %0d credited, expected its 32 slots taken", c, descs_sent[c], descs_credited[c]))
    endtask

    // Send one word past the room, or one descriptor past the slots, with its header taken at link
    // edge pop_cycle. The word's write edge is the third after the edge that samples it, the
    // descriptor's the second after the edge that samples its third word.
    task automatic send_overflow(int c, bit ring, bit required, longint pop_cycle = -1);
        wait_sent();
        mid_link_cycle();
        if (pop_cycle < 0) pop_cycle = link_cycle + 1;
        while (link_cycle < pop_cycle - 1) begin
            wait_link(1);
            #1.0;
        end
        if (ring) queue_descriptor(c, 64, 32'h0080_0000, 0);
        else queue_word(c);
        link_q[link_q.size() - 1][26:25] = ring ? 2'd2 : 2'd1;
        stop_required = required;
    endtask

    task automatic wait_stop();
        longint deadline;
        wait_sent();
        deadline = core_edges + 60;
        while (!pins_stopped && core_edges < deadline) wait_core(1);
        if (!pins_stopped) `BENCH_ERROR(("playback not stopped 60 core cycles after the overflow was sent"))
    endtask

    // Fill channel c, then send the word past its room while the traffic plays
    task automatic buffer_overflow(int c);
        int room;
        fill_buffer(c);
        buffer_room(c, room);
        repeat (room) queue_word(c);
        wait_sent();
        wait_link(10);
        irq_expect = -1;
        send_overflow(c, 0, 1);
        wait_stop();
    endtask

    function automatic void report_stop_latencies();
        int highest;
        int lowest;
        highest = -1;
        lowest = 1000;
        foreach (stop_latencies[i]) begin
            if (stop_latencies[i] > highest) highest = stop_latencies[i];
            if (stop_latencies[i] < lowest) lowest = stop_latencies[i];
        end
        $display("%0d overflow stops measured, %0d to %0d core cycles", stop_latencies.size(), lowest, highest);
        if (stop_latencies.size() > 0) $display("FIGURE overflow_stop_cycles %0d", highest);
    endfunction

    // (a) Overflow during a restart

    // Words past every credit from an FPGA that has not answered the marker: data for channel 5 beyond
    // its buffer, descriptors for channel 2 beyond its ring, frames after idle gaps of 16, restart
    // headers with no gap before them and headers in error
    function automatic void queue_flood();
        for (int f = 0; f < 24; f++) begin
            if (f % 4 == 0) repeat (RESTART_GAP) link_q.push_back({2'b00, 1'b0, 24'h0});
            queue_fill_frame(5, 384, 0);
            for (int d = 0; d < 2; d++) begin
                queue_descriptor(2, 64, 32'h0080_0000, 0);
                desc_credit[2]++;
                descs_sent[2]--;
            end
            if (f % 8 == 3) link_q.push_back({2'b00, 1'b1, header_word(2, 0, 0, 0)});
            if (f % 8 == 7) link_q.push_back({2'b00, 1'b1, 24'h5A0000});
        end
    endfunction

    // A late FPGA floods the link through a datapath reset and past its release
    task automatic reset_with_flood(string when);
        int left;
        ignore_markers = 1;
        datapath_reset();
        queue_flood();
        wait_link(30);
        datapath_release();
        left = link_q.size();
        wait_sent();
        wait_link(20);
        $display("%0d words past every credit sent after the release, before any restart frame", left);
        if (left < 100) `BENCH_ERROR(("bench: only %0d flood words left after the release", left))
        spi_expect(REG_STATUS, 16'h0000, $sformatf("STATUS after words past every credit before the restart frame (%s)", when));
        spi_expect(REG_FILL + 5, 16'h0000, "FILL[5] before the restart frame");
        spi_expect(REG_LINK_STATE, 16'h0002, "LINK_STATE before the restart frame");
        spi_expect(REG_CHANNEL_ACTIVE, 16'h0000, "CHANNEL_ACTIVE before the restart frame");
        ignore_markers = 0;
    endtask

    task automatic test_overflow_restart();
        wait_restart();
        irq_expect = 0;
        progress("traffic on channels 0 and 1");
        send_burst(0, 2048, 32'h0040_0000);
        send_burst(1, 2048, 32'h0040_0000);
        wait_playing(8'h03);

        progress("datapath reset with an FPGA that sends past every credit until after the release");
        reset_with_flood("first restart");

        progress("the FPGA answers the next marker and sends at full rate right after its restart frame");
        wait (fpga_state == F_GAP);
        for (int c = 2; c < 7; c++) if (c != 4) send_burst(c, 600 + int'($urandom % 400), random_step());
        wait_restart();
        wait_sent();
        $display("restart frame at link cycle %0d, link busy until cycle %0d", restart_sent, link_cycle);
        if (link_cycle < restart_sent + 32) `BENCH_ERROR(("bench: the link was idle within 32 cycles of the restart frame"))
        wait_bursts_done(4000);
        spi_expect(REG_STATUS, 16'h0000, "STATUS after full-rate frames right after the restart frame");
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the restart");
        check_credits(8'h6C);

        progress("later, channel 7 overflows its buffer while channels 0 and 1 play");
        send_burst(0, 2048, 32'h0040_0000);
        send_burst(1, 2048, 32'h0040_0000);
        wait_playing(8'h03);
        buffer_overflow(7);
        wait_link(40);
        irq_expect = 1;
        spi_expect(REG_STATUS, 16'h0002, "STATUS after the overflow");
        spi_expect(REG_FILL + 7, 16'(BUFFER_WORDS), "FILL[7] with its buffer overflowed");

        progress("a restart frame while stopped does nothing; channel 4 plays unseen");
        repeat (RESTART_GAP) link_q.push_back({2'b00, 1'b0, 24'h0});
        link_q.push_back({2'b00, 1'b1, header_word(2, 0, 0, 0)});
        send_burst(4, 800, random_step(), 0);
        wait_sent();
        wait_core(2000);
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after a restart frame while stopped, STOPPED set");
        check_credits(8'h10);

        progress("STATUS.OVERFLOW cleared; a datapath reset with a flood ends the stop");
        clear_status(16'h0002);
        reset_with_flood("restart after the stop");
        wait_restart();
        progress("playback shows again from the first burst after the restart frame");
        for (int c = 0; c < CHANNELS; c++) if (c < 4 || c == 7) send_burst(c, 300 + int'($urandom % 700), random_step());
        wait_bursts_done(4000);
        spi_expect(REG_STATUS, 16'h0000, "STATUS after the restart that ended the stop");
        check_credits(8'h8F);

        progress("another overflow of channel 7, ended by rst_n");
        send_burst(0, 2048, 32'h0040_0000);
        send_burst(1, 2048, 32'h0040_0000);
        wait_playing(8'h03);
        buffer_overflow(7);
        wait_link(40);
        irq_expect = 1;
        wait_core(200);
        chip_reset_assert();
        #30.0;
        chip_reset_release();
        wait_restart();
        spi_expect(REG_STATUS, 16'h0000, "STATUS after rst_n");
        spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE after rst_n");
        for (int c = 0; c < CHANNELS; c++) send_burst(c, 300 + int'($urandom % 700), random_step());
        wait_bursts_done(4000);
        check_credits(8'hFF);
        report_stop_latencies();
    endtask

    // (b) Overflow still crossing when a datapath reset starts

    // One overflow, of channel 5's buffer or channel 2's ring, while channels 0 and 1 play. The CONTROL
    // write's 32nd edge falls offset ns after the overflow's write edge W; the reset starts at the core
    // edge R seen at ser_clk. The overflow is judged by STATUS.OVERFLOW after the restart.
    real lost_latest = -1000.0;
    real kept_earliest = 1000.0;
    int lost_count = 0;
    int kept_count = 0;
    int lost_crossing = 0;

    task automatic reset_trial(int trial, bit ring, real offset);
        int room;
        longint pop_cycle;
        realtime write_time;
        realtime spi_start;
        real distance;
        real window;
        logic [15:0] status;
        bit stop_seen;
        bit kept;
        send_burst(0, 1024, 32'h0010_0000);
        send_burst(1, 1024, 32'h0010_0000);
        wait_playing(8'h03);
        if (ring) begin
            fill_ring(2);
        end else begin
            fill_buffer(5);
            buffer_room(5, room);
            repeat (room) queue_word(5);
            wait_sent();
        end

        // Slide the link clock for a random number of cycles, so that W takes other phases of the core clock
        link_slide = $urandom % 2 ? LINK_SLIDE : -LINK_SLIDE;
        wait_link(int'($urandom % 67));
        link_slide = 0.0;
        wait_link(1);
        mid_link_cycle();

        pop_cycle = link_cycle + 150;
        write_time = link_edge_time + real'(pop_cycle + (ring ? 6 : 5) - link_cycle) * LINK_PERIOD;
        spi_start = write_time + offset - 1260.0;
        irq_expect = -1;
        fork
            begin
                #(spi_start - $realtime);
                datapath_reset();
            end
            send_overflow(ring ? 2 : 5, ring, 1, pop_cycle);
        join
        wait_link(30);
        stop_seen = pins_stopped;
        if (reset_edge < 0) `BENCH_ERROR(("trial %0d: no datapath reset seen at ser_clk", trial))
        datapath_release();
        wait_restart();
        spi_read(REG_STATUS, status);
        kept = status[1];
        if (status & 16'hFFFD) `BENCH_ERROR(("trial %0d: STATUS reads %h after the restart, expected 0000 or 0002", trial, status))
        if (irq !== kept) `BENCH_ERROR(("trial %0d: irq %b with STATUS %h", trial, irq, status))

        distance = reset_time - watch_time;
        window = 2.0 * LINK_PERIOD + 4.0 * core_period;
        $display("trial %2d %s: write edge W at %0.3f ns, datapath reset from core edge R at %0.3f ns, R - W = %7.3f ns (%2d core edges): %s%s",
                 trial, ring ? "ring  " : "buffer", watch_time, reset_time, distance, reset_edge - watch_edge,
                 kept ? "STATUS.OVERFLOW set" : "lost", stop_seen ? ", stop seen at the pins" : "");
        if (distance < 0.0 && kept)
            `BENCH_ERROR(("trial %0d: STATUS.OVERFLOW set by a word whose write edge came %0.3f ns after the datapath reset started", trial, -distance))
        if (distance > window && !kept)
            `BENCH_ERROR(("trial %0d: overflow %0.3f ns before the datapath reset lost, more than the %0.3f ns (2 link and 4 core cycles) in which it may be lost",
                          trial, distance, window))
        if (stop_seen && !kept) `BENCH_ERROR(("trial %0d: playback stopped at the pins, but STATUS.OVERFLOW is clear", trial))
        if (kept) begin
            kept_count++;
            if (distance < kept_earliest) kept_earliest = distance;
            clear_status(16'h0002);
        end else begin
            lost_count++;
            if (distance >= 0.0) lost_crossing++;
            if (distance > lost_latest) lost_latest = distance;
        end
        irq_expect = 0;
    endtask

    task automatic test_overflow_reset();
        int trials;
        wait_restart();
        irq_expect = 0;
        trials = 18;
        for (int t = 0; t < trials; t++) begin
            progress($sformatf("trial %0d", t));
            reset_trial(t, t % 2 == 1, -26.0 + 5.0 * real'(t) + real'($urandom % 4000) / 1000.0);
        end
        progress("playback after the last restart");
        for (int c = 0; c < CHANNELS; c++) send_burst(c, 300 + int'($urandom % 700), random_step());
        wait_bursts_done(4000);
        $display("%0d overflows lost, the latest %0.3f ns before the reset; %0d kept, the earliest %0.3f ns before it; window %0.3f ns",
                 lost_count, lost_latest, kept_count, kept_earliest, 2.0 * LINK_PERIOD + 4.0 * core_period);
        $display("FIGURE overflow_lost_max_ns %0.3f", lost_latest);
        $display("FIGURE overflow_kept_min_ns %0.3f", kept_earliest);
        if (lost_latest >= kept_earliest)
            `BENCH_ERROR(("an overflow %0.3f ns before a reset was lost, one %0.3f ns before another was kept", lost_latest, kept_earliest))
        if (lost_crossing == 0 || kept_count == 0)
            `BENCH_ERROR(("bench: %0d overflows lost after their write edge and %0d kept; the sweep missed a case", lost_crossing, kept_count))
        report_stop_latencies();
    endtask

    // (c) Overflow in bist mode

    task automatic test_overflow_bist();
        logic [15:0] data;
        longint valid_before;
        int cycles;
        play_judged = 0;
        progress("BIST running; IRQ_ENABLE holds BIST_DONE alone, so that irq marks its end");
        spi_write(REG_IRQ_ENABLE, 16'h0008);
        wait_restart();
        progress("link traffic in bist mode: bursts on channels 0 to 3, then channel 5 past its full buffer");
        for (int c = 0; c < 4; c++) send_burst(c, 2048, 32'h0040_0000, 0);
        wait_sent();
        valid_before = valid_words;
        buffer_overflow(5);
        $display("%0d words with ser_valid high in bist mode before the overflow", valid_before);
        wait_link(40);
        spi_expect(REG_STATUS, 16'h0002, "STATUS.OVERFLOW in bist mode", 16'h0002);
        spi_expect(REG_FILL + 5, 16'(BUFFER_WORDS), "FILL[5] with its buffer overflowed in bist mode");
        spi_read(REG_BIST_RESULT, data);
        if (data[15]) `BENCH_ERROR(("bench: BIST was done (%h) before the overflow", data))

        progress("BIST goes on with playback stopped");
        while (irq_rise_edge < 0 && core_edges < reset_rise_edge + 30000) wait_core(16);
        if (irq_rise_edge < 0) begin
            `BENCH_ERROR(("irq did not rise in 30000 core cycles of BIST"))
        end else begin
            cycles = int'(irq_rise_edge - reset_rise_edge);
            $display("FIGURE bist_cycles %0d", cycles);
            if (cycles != BIST_CYCLES)
                `BENCH_ERROR(("BIST took %0d core cycles with link traffic and an overflow, expected the %0d of BIST alone", cycles, BIST_CYCLES))
        end
        spi_expect(REG_BIST_RESULT, 16'hC000, "BIST_RESULT after an overflow during BIST");
        spi_expect(REG_STATUS, 16'h000A, "STATUS.OVERFLOW and BIST_DONE", 16'h000A);
        if (!pins_stopped) `BENCH_ERROR(("playback not stopped at the end of BIST"))

        progress("datapath reset; registers and BIST_RESULT kept");
        datapath_reset();
        datapath_release();
        wait_restart();
        spi_expect(REG_BIST_RESULT, 16'hC000, "BIST_RESULT after the datapath reset");
        spi_expect(REG_STATUS, 16'h000A, "STATUS after the datapath reset", 16'h000A);
        report_stop_latencies();
    endtask

    // (c) Overflow in scan capture

    // Test mode opens the lookahead clock gates, so channels 4 to 7 play alike only with one descriptor.
    // The burst grows with the depth, so that its UIs keep ser_valid high while the words past a full
    // buffer go out. A word that finds room would otherwise be taken for the stop once ser_valid has been
    // low for 8 cycles.
    task automatic shared_burst(bit shown);
        int nbits;
        int unsigned step;
        nbits = (900 + int'($urandom % 200)) * BUFFER_WORDS / 256;
        step = 32'h0066_6666 + ($urandom % 32'h0033_3333);
        for (int c = 4; c < CHANNELS; c++) send_burst(c, nbits, step, shown);
    endtask

    task automatic test_overflow_capture();
        wait_restart();
        irq_expect = 0;
        progress("capture: channels 4 to 7 play one shared segment, channel 1 fills its buffer");
        shared_burst(1);
        wait_playing(8'hF0);
        fill_buffer(1);
        progress("flushed words for channel 1 one by one, 40 core cycles apart, until the stop");
        irq_expect = -1;
        for (int i = 0; i < 6 && !pins_stopped; i++) begin
            send_overflow(1, 0, 0);
            wait_core(40);
        end
        if (!pins_stopped) `BENCH_ERROR(("capture: playback not stopped by 6 words past a buffer of %0d", BUFFER_WORDS))
        irq_expect = 1;

        progress("the stop holds while channels 4 to 7 play unseen");
        shared_burst(0);
        wait_sent();
        wait_core(3000);
        check_credits(8'hF0);

        progress("rst_n ends the stop in capture");
        chip_reset_assert();
        #30.0;
        chip_reset_release();
        wait_restart();
        shared_burst(1);
        wait_bursts_done(6000);
        check_credits(8'hF0);

        progress("back to func from rst_n");
        chip_reset_assert();
        test_mode = 0;
        link_on_core = 0;
        pins_hidden = '0;
        #30.0;
        chip_reset_release();
        wait_restart();
        check_part();
        spi_expect(REG_STATUS, 16'h0000, "STATUS after capture");
        for (int c = 0; c < CHANNELS; c++) send_burst(c, 300 + int'($urandom % 700), random_step());
        wait_bursts_done(4000);
        check_credits(8'hFF);
        report_stop_latencies();
    endtask

    // Run selection and watchdog
    initial begin
        int unsigned seed;
        int limit_us;
        trigger = 0;
        rst_n = 0;
        spi_sclk = 0;
        spi_cs_n = 1;
        spi_mosi = 0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "overflow_restart";
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.6666;
        core_half = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
        core_period = 2.0 * core_half;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        foreach (test_name[i]) seed = seed * 31 + test_name[i];
        void'($urandom(seed));
        test_mode = test_name == "overflow_capture";
        test_se = test_name == "overflow_bist";
        link_on_core = test_mode;
        pins_hidden = test_mode ? 8'h0F : 8'h00;
        fpga_restart_counts();
        checker_reset();
        case (test_name)
            "overflow_restart": limit_us = 250;
            "overflow_reset": limit_us = 450;
            "overflow_bist": limit_us = 170;
            "overflow_capture": limit_us = 120;
            default: limit_us = 10;
        endcase
        fork
            begin
                #(limit_us * 1000.0);
                `BENCH_ERROR(("watchdog: run %s still going after %0d us", test_name, limit_us))
                finish_run();
            end
        join_none
        progress($sformatf("core_clk %0.3f ns, link_clk %0.1f ns, spi_sclk %0.1f ns", core_period, LINK_PERIOD, 2.0 * SCLK_HALF));
        #(40.0);
        chip_reset_assert();
        #(40.0);
        fpga_state = test_mode ? F_WAIT : F_OFF;
        chip_reset_release();

        // Scan capture leaves the registers out of reach, so that run reads ID once back in func
        if (!test_mode) check_part();
        fpga_state = F_WAIT;
        case (test_name)
            "overflow_restart": test_overflow_restart();
            "overflow_reset": test_overflow_reset();
            "overflow_bist": test_overflow_bist();
            "overflow_capture": test_overflow_capture();
            default: `BENCH_ERROR(("unknown test %s", test_name))
        endcase
        finish_run();
    end

endmodule
