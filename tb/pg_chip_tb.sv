// Pattern chip testbench

`timescale 1ns/1ps

`define BENCH_ERROR(MESSAGE) begin errors++; $error MESSAGE; if (errors >= 200) finish_run(); end

module pg_chip_tb;

    localparam int CHANNELS = 8;
    localparam real LINK_PERIOD = 10.0;
    localparam real LINK_OFFSET = 3.217;
    localparam real LINK_SLIDE = 0.05;
    localparam real SCLK_PERIOD = 40.0;
    localparam real SCLK_HALF = 20.0;
    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

    // Link rules: a frame may pause for up to 15 idle cycles, and a restart frame or the header after a
    // header error follows 16 or more
    localparam int MAX_PAUSE = 15;
    localparam int RESTART_GAP = 16;

    // Trigger latency in simulation
    localparam int TRIGGER_LATENCY = 8;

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

    // Register addresses
    localparam int REG_ID = 'h00;
    localparam int REG_CONTROL = 'h01;
    localparam int REG_STATUS = 'h02;
    localparam int REG_IRQ_ENABLE = 'h03;
    localparam int REG_UNDERRUN_CHANNELS = 'h04;
    localparam int REG_CHANNEL_ACTIVE = 'h05;
    localparam int REG_BIST_RESULT = 'h06;
    localparam int REG_LINK_STATE = 'h07;
    localparam int REG_FILL = 'h10;
    localparam int REG_UNDERRUN_COUNT = 'h18;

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
    real core_period = 7.2727;
    real core_half = 0.0;
    bit core_stop = 0;
    bit link_stop = 0;
    bit link_halted = 0;
    bit link_on_core = 0;
    real link_slide = 0.0;
    bit [7:0] pins_hidden = '0;
    longint core_edges = 0;
    longint link_cycle = 0;
    bit outputs_judged = 0;
    longint reset_rise_edge;
    longint irq_rise_edge = -1;

    // Segments and source bits per channel
    typedef struct {
        int unsigned length;
        int unsigned step;
        bit trig;
        bit last;
        longint first_bit;
    } segment_t;

    segment_t segs[CHANNELS][$];
    bit source_bits[CHANNELS][$];
    longint flush_at[CHANNELS][$];
    bit all_ones;

    // Link side of the FPGA
    typedef enum int {F_OFF, F_WAIT, F_GAP, F_RUN} fpga_state_t;

    fpga_state_t fpga_state = F_OFF;
    bit fpga_hold = 0;
    int late_markers = 0;
    int answer_cycles;
    longint answer_due;
    longint marker_answered;
    int restarts;
    int markers_absorbed;
    int old_words;
    int gap_count;
    int gap_length;
    bit exact_gap;
    int pause_percent;
    int idle_percent;
    bit random_sizes;
    int min_frame_bits;
    int slot_pointer;
    int data_pointer;
    bit frame_hold;
    int frame_sent;
    longint restart_sent_cycle;
    logic [23:0] frame_q[$];
    longint frame_marks[$];
    int frame_kind;
    int frame_channel;
    int pause_left;
    int frame_idle;
    logic [24:0] inject_q[$];
    logic next_valid;
    logic [23:0] next_data;
    longint last_header_cycle;
    longint inject_done_cycle;
    int last_header_channel;
    int last_header_kind;
    bit half_rate;
    bit word_before;
    longint paced_cycles;
    longint paced_words;

    longint fpga_bit[CHANNELS];
    int fpga_desc[CHANNELS];
    int fpga_flush[CHANNELS];
    int data_credit[CHANNELS];
    int desc_credit[CHANNELS];
    longint words_sent[CHANNELS];
    longint words_credited[CHANNELS];
    longint descs_credited[CHANNELS];
    int extra_words[CHANNELS];
    int extra_descs[CHANNELS];
    longint bit_limit[CHANNELS];
    int desc_limit[CHANNELS];
    bit desc_early[CHANNELS];
    longint desc_done_edge[CHANNELS][$];
    longint word_done_edge[CHANNELS][$];

    // Credit port monitor
    typedef enum int {R_RUN, R_SETTLE, R_HELD, R_RELEASED} reset_phase_t;

    reset_phase_t reset_phase = R_HELD;
    longint settle_until;
    longint marker_deadline;
    longint last_marker;
    longint release_cycle = -1;
    longint first_marker_cycle = -1;
    int marker_lag = -1;
    int marker_count;
    bit sample_valid;
    logic [2:0] sample_channel;
    logic sample_kind;
    logic sample_link_valid;
    int irq_expect = -1;
    int resets_seen;
    int trace_channel = -1;
    bit irq_wrong = 0;

    // Pin checker per channel
    typedef struct {
        bit playing;
        int seg;
        int k;
        int stalls;
        int played;
        bit started;
        bit ended;
        bit stalled;
        int start_seg;
        int first_stall_seg;
        int first_stall_k;
        longint first_stall_cycle;
    } cand_t;

    cand_t cands[CHANNELS][$];
    cand_t next_cands[$];
    bit stall_ok[CHANNELS];
    bit lost[CHANNELS];
    longint blank_until = NEVER;
    longint run_end_edge[CHANNELS];
    longint start_edge[CHANNELS];
    longint start_gap[CHANNELS];
    int start_latency[CHANNELS];
    longint start_trigger[CHANNELS];
    int stall_base[CHANNELS];

    // Measurements
    longint trigger_edges[$];
    int latency_expected;
    int latency_min;
    int latency_max;
    int latency_count;
    longint window_start = 0;
    longint window_end = 0;
    longint window_uis[CHANNELS];
    longint window_stall_uis;
    longint window_link_cycles;
    longint window_link_busy;

    // Overflow stop
    localparam int STOP_LATENCY_MIN = 6;
    localparam int STOP_LATENCY_MAX = 8;
    int overflow_word_left = -1;
    int overflow_write_delay;
    longint overflow_write_cycle = -1;
    longint overflow_write_edge = -1;
    bit pins_stopped = 0;
    bit last_word_valid = 0;
    bit stop_window = 0;
    int stop_latencies[$];
    int stop_markers;
    longint ser_rises = 0;
    longint launch_parity = 0;
    realtime core_edge_time = 0;
    realtime link_edge_time = 0;
    longint stop_data_credits[CHANNELS];
    longint stop_desc_credits[CHANNELS];

    // Mute
    localparam int MUTE_LATENCY_MIN = 2;
    localparam int MUTE_LATENCY_MAX = 3;
    bit mute_set = 0;
    longint mute_take_edge = -1;
    bit pins_muted = 0;
    bit muted_playing = 0;
    int mute_latencies[2][$];
    bit pins_watched = 0;

    // A muted channel that may underrun is taken to stall only for want of a word or descriptor that the
    // FPGA sent less than this many core cycles before, which bounds the positions that the checker follows
    localparam int STALL_WINDOW = 32;

    // Serializer timing
    realtime ser_change_time;
    bit ser_change_pending = 0;
    realtime ser_rise_time = 0;
    bit ser_timing_on = 0;

    // Clocks
    initial begin
        core_clk = 0;
        wait (core_half > 0.0);
        forever begin
            #(core_half);
            if (!(core_stop && !core_clk)) core_clk = ~core_clk;
        end
    end

    // In test mode the link runs on core_clk, so the FPGA then follows core_clk edges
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
                if (link_stop) begin
                    link_halted = 1;
                    wait (!link_stop);
                    link_halted = 0;
                end
                #(LINK_PERIOD / 2.0 - 0.5 + link_slide);
                sample_credit_port();
                #0.5;
                link_clk = 1;
                #(LINK_PERIOD / 2.0);
                link_clk = 0;
            end
        end
    end

    function automatic void sample_credit_port();
        sample_valid = credit_valid;
        sample_channel = credit_channel;
        sample_kind = credit_kind;
        sample_link_valid = link_valid;
    endfunction

    always @(posedge core_clk) begin
        core_edges++;
        core_edge_time = $realtime;
    end

    always @(posedge irq) irq_rise_edge = core_edges;

    // Stream building
    function automatic int unsigned rand_range(int unsigned low, int unsigned high);
        return low + ($urandom % (high - low + 1));
    endfunction

    function automatic int unsigned rand_step();
        int unsigned pick;
        pick = $urandom % 20;
        if (pick == 0) return 32'h0100_0000;
        if (pick == 1) return 32'h0080_0000;
        if (pick == 2) return rand_range(1, 4000);
        return rand_range(32'h0010_0000, 32'h00F0_0000);
    endfunction

    function automatic longint bits_used(int unsigned length, int unsigned step);
        return ((longint'(length) - 1) * longint'(step) >> 24) + 1;
    endfunction

    // Choose a length that uses exactly the given number of bits at this step
    function automatic int unsigned length_for_bits(longint bits, int unsigned step);
        longint length;
        length = 1 + (((bits - 1) << 24) + step - 1) / step;
        if (length < 2) length = 2;
        return int'(length);
    endfunction

    // Append one segment; every run starts and ends on a 1 so that its edges show at the pins
    function automatic void add_segment(int c, int unsigned length, int unsigned step, bit trig, bit last);
        segment_t seg;
        longint used;
        bit starts_run;
        used = bits_used(length, step);
        starts_run = segs[c].size() == 0 || segs[c][segs[c].size() - 1].last || trig;
        if (trig && segs[c].size() > 0 && !segs[c][segs[c].size() - 1].last && fpga_bit[c] < source_bits[c].size())
            source_bits[c][source_bits[c].size() - 1] = 1;
        seg.length = length;
        seg.step = step;
        seg.trig = trig;
        seg.last = last;
        seg.first_bit = source_bits[c].size();
        for (longint i = 0; i < used; i++) begin
            bit value;
            value = all_ones ? 1'b1 : 1'($urandom);
            if (i == 0 && starts_run) value = 1;
            if (i == used - 1 && last) value = 1;
            source_bits[c].push_back(value);
        end
        segs[c].push_back(seg);
        if (last) begin
            flush_at[c].push_back(source_bits[c].size());
            while (source_bits[c].size() % 32 != 0) source_bits[c].push_back(0);
        end
    endfunction

    // A burst opens with at least 40 UIs, time enough for the descriptors sent right after the first
    task automatic add_burst(int c, int segments, int unsigned min_length, int unsigned max_length, bit first_trig = 0);
        for (int i = 0; i < segments; i++)
            add_segment(c, rand_range(i == 0 && min_length < 40 ? 40 : min_length, i == 0 && max_length < 40 ? 40 : max_length),
                        rand_step(), i == 0 && first_trig, i == segments - 1);
    endtask

    function automatic void clear_streams();
        for (int c = 0; c < CHANNELS; c++) begin
            segs[c].delete();
            source_bits[c].delete();
            flush_at[c].delete();
            bit_limit[c] = NEVER;
            desc_limit[c] = 1 << 30;
            desc_early[c] = 0;
        end
        fpga_reset_positions();
        checker_reset();
    endfunction

    // FPGA positions and credit counts, as after a restart
    function automatic void fpga_reset_positions();
        for (int c = 0; c < CHANNELS; c++) begin
            fpga_bit[c] = 0;
            fpga_desc[c] = 0;
            fpga_flush[c] = 0;
            data_credit[c] = BUFFER_WORDS;
            desc_credit[c] = 32;
            words_sent[c] = 0;
            words_credited[c] = 0;
            descs_credited[c] = 0;
            extra_words[c] = 0;
            extra_descs[c] = 0;
            desc_done_edge[c].delete();
            word_done_edge[c].delete();
        end
        frame_q.delete();
        frame_marks.delete();
        pause_left = 0;
        frame_idle = 0;
    endfunction

    // Header with the ignored fields filled at random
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

    function automatic void queue_descriptor(int c);
        logic [63:0] d;
        segment_t seg;
        seg = segs[c][fpga_desc[c]];
        d = '0;
        d[24:0] = 25'(seg.step);
        d[48:25] = 24'(seg.length);
        d[49] = seg.trig;
        d[50] = seg.last;
        frame_q.push_back(header_word(1, c, 1'($urandom), int'($urandom % 512)));
        frame_q.push_back(d[23:0]);
        frame_q.push_back(d[47:24]);
        frame_q.push_back({8'($urandom), d[63:48]});
        frame_marks = '{-1, -1, -1, longint'(fpga_desc[c])};
        frame_kind = 1;
        frame_channel = c;
        fpga_desc[c]++;
        desc_credit[c]--;
    endfunction

    // Data frame; the unused high bits of the last word are random
    function automatic void queue_data(int c, int count, bit flush);
        longint position;
        int r;
        int done;
        position = fpga_bit[c];
        r = int'(position % 32);
        done = (r + count) / 32;
        if (flush && (r + count) % 32 != 0) done++;
        frame_q.push_back(header_word(0, c, flush, count));
        frame_marks = '{-1};
        for (int w = 0; w * 24 < count; w++) begin
            logic [23:0] word;
            word = 24'($urandom);
            for (int b = 0; b < 24 && w * 24 + b < count; b++) word[b] = source_bits[c][position + w * 24 + b];
            frame_q.push_back(word);
            frame_marks.push_back(words_sent[c] + (r + (w * 24 + 24 < count ? w * 24 + 24 : count)) / 32);
        end
        frame_marks[frame_marks.size() - 1] = words_sent[c] + done;
        fpga_bit[c] = position + count;
        if (flush && fpga_bit[c] % 32 != 0) fpga_bit[c] += 32 - fpga_bit[c] % 32;
        if (fpga_flush[c] < flush_at[c].size() && fpga_bit[c] >= flush_at[c][fpga_flush[c]] && fpga_bit[c] % 32 == 0)
            fpga_flush[c]++;
        data_credit[c] -= done;
        words_sent[c] += done;
        frame_kind = 0;
        frame_channel = c;
    endfunction

    // Plan a data frame by the credit rule; 0 when nothing may go now
    function automatic bit plan_data(int c, output int count, output bit flush);
        longint position;
        longint limit;
        longint flush_point;
        longint avail;
        longint cap;
        int r;
        position = fpga_bit[c];
        r = int'(position % 32);
        count = 0;
        flush = 0;
        flush_point = fpga_flush[c] < flush_at[c].size() ? flush_at[c][fpga_flush[c]] : -1;
        if (flush_point == position && r != 0) begin
            flush = 1;
            return data_credit[c] >= 1;
        end
        limit = source_bits[c].size();
        if (bit_limit[c] < limit) limit = bit_limit[c];
        avail = limit - position;
        if (flush_point >= 0 && flush_point - position < avail) avail = flush_point - position;
        if (avail <= 0) return 0;
        cap = 32 * longint'(data_credit[c]) + 31 - r;
        count = int'(avail < 384 ? avail : 384);
        if (cap < count) begin
            if (cap <= 0 || cap < min_frame_bits) return 0;
            count = int'(cap);
            if (!random_sizes && count >= 24) count = count / 24 * 24;
        end
        if (random_sizes && $urandom % 3 == 0) count = 1 + int'($urandom % count);
        if (position + count == flush_point) begin
            if ((r + count) % 32 == 0) flush = 1'($urandom);
            else if ((r + count + 31) / 32 <= data_credit[c]) flush = random_sizes ? 1'($urandom % 4 != 0) : 1'b1;
        end
        return 1;
    endfunction

    // The first four descriptors of a burst go together once the burst's data, or its first 64 words, are
    // out, so the lookahead is full when the channel starts. Later ones go once every buffer word of their
    // segment is out, or the first 64 words of a longer segment.
    function automatic bit descriptor_ready(int c);
        int i;
        int head;
        longint first;
        longint needed;
        i = fpga_desc[c];
        if (i >= segs[c].size() || i >= desc_limit[c] || desc_credit[c] <= 0) return 0;
        if (desc_early[c]) return 1;
        head = i;
        while (head > 0 && !segs[c][head - 1].last && i - head < 4) head--;
        if (i - head < 4 && (head == 0 || segs[c][head - 1].last)) begin
            first = segs[c][head].first_bit;
            needed = first + 2048;
            foreach (flush_at[c][n]) begin
                if (flush_at[c][n] > first) begin
                    if ((flush_at[c][n] + 31) / 32 * 32 < needed) needed = (flush_at[c][n] + 31) / 32 * 32;
                    break;
                end
            end
        end else begin
            first = segs[c][i].first_bit;
            needed = (first + bits_used(segs[c][i].length, segs[c][i].step) + 31) / 32 * 32;
            if (needed > first + 2048) needed = first + 2048;
        end
        return fpga_bit[c] >= needed || fpga_bit[c] >= source_bits[c].size();
    endfunction

    // Next frame: any descriptor that may go, in channel turn, else data for the channel with most credit
    function automatic void pick_frame();
        int best;
        int best_count;
        bit best_flush;
        for (int n = 0; n < CHANNELS; n++) begin
            int c;
            c = (slot_pointer + n) % CHANNELS;
            if (descriptor_ready(c)) begin
                queue_descriptor(c);
                slot_pointer = c + 1;
                return;
            end
        end
        best = -1;
        best_count = 0;
        best_flush = 0;
        for (int n = 0; n < CHANNELS; n++) begin
            int c;
            int count;
            bit flush;
            c = (data_pointer + n) % CHANNELS;
            if (plan_data(c, count, flush) && (best < 0 || data_credit[c] > data_credit[best])) begin
                best = c;
                best_count = count;
                best_flush = flush;
            end
        end
        if (best >= 0) begin
            queue_data(best, best_count, best_flush);
            data_pointer = best + 1;
        end
    endfunction

    // Stream bookkeeping as each word goes out: buffer words completed, descriptors done
    function automatic void word_out(longint mark);
        if (frame_channel == trace_channel && frame_q.size() == 0)
            $display("TRACE c%0d frame kind %0d done at core %0d: mark %0d bit %0d", frame_channel, frame_kind, core_edges, mark, fpga_bit[frame_channel]);
        if (mark < 0) return;
        if (frame_kind == 1) begin
            while (desc_done_edge[frame_channel].size() <= mark) desc_done_edge[frame_channel].push_back(core_edges);
        end else begin
            while (word_done_edge[frame_channel].size() < mark) word_done_edge[frame_channel].push_back(core_edges);
        end
    endfunction

    // A marker seen while a restart is in progress belongs to that restart, from the marker acted on
    // until 32 cycles after the restart frame
    function automatic void fpga_marker();
        if (fpga_state == F_OFF) return;
        if (answer_due >= 0 || fpga_state == F_GAP || (restart_sent_cycle >= 0 && link_cycle <= restart_sent_cycle + 32)) begin
            markers_absorbed++;
            return;
        end
        if (late_markers > 0) begin
            late_markers--;
            return;
        end
        gap_length = exact_gap ? RESTART_GAP : RESTART_GAP + int'($urandom % 3);
        marker_answered = link_cycle;
        answer_due = link_cycle + (answer_cycles > gap_length + 1 ? answer_cycles : gap_length + 1);
        if (answer_due == link_cycle + gap_length + 1) stop_for_restart();
    endfunction

    // Drop the frame in progress and start the idle gap before the restart frame
    function automatic void stop_for_restart();
        inject_q.delete();
        frame_q.delete();
        frame_marks.delete();
        pause_left = 0;
        frame_idle = 0;
        fpga_state = F_GAP;
        gap_count = 0;
    endfunction

    // Next link word, driven 2 ns after this edge
    function automatic void fpga_cycle();
        next_valid = 0;
        next_data = 24'($urandom);
        // A slow FPGA goes on with its old streams until it answers the marker
        if (fpga_state != F_GAP && answer_due >= 0 && link_cycle + gap_length + 1 >= answer_due) stop_for_restart();
        case (fpga_state)
            F_OFF, F_WAIT: begin
            end
            F_GAP: begin
                if (gap_count >= gap_length) begin
                    next_valid = 1;
                    next_data = header_word(2, int'($urandom % 8), 1'($urandom), int'($urandom % 512));
                    fpga_state = F_RUN;
                    fpga_reset_positions();
                    checker_reset();
                    restart_sent_cycle = link_cycle + 1;
                    answer_due = -1;
                    restarts++;
                    if (answer_cycles > 0)
                        $display("restart frame %0d link cycles after the marker that it answers", restart_sent_cycle - marker_answered);
                end else begin
                    gap_count++;
                end
            end
            F_RUN: begin
                // Leave the link idle after each word when paced
                if (half_rate) paced_cycles++;
                if (half_rate && word_before) begin
                end else if (frame_q.size() == 0 && inject_q.size() > 0) begin
                    logic [24:0] entry;
                    entry = inject_q.pop_front();
                    inject_done_cycle = link_cycle + 1;
                    if (overflow_word_left == 0) overflow_write_cycle = link_cycle + 1 + overflow_write_delay;
                    if (overflow_word_left >= 0) overflow_word_left--;
                    next_valid = entry[24];
                    next_data = entry[23:0];
                end else begin
                    if (frame_q.size() == 0 && !fpga_hold && ($urandom % 100) >= idle_percent) begin
                        pick_frame();
                        frame_sent = 0;
                        if (frame_q.size() > 0) begin
                            last_header_cycle = link_cycle + 1;
                            last_header_channel = frame_channel;
                            last_header_kind = frame_kind;
                        end
                    end
                    // A held frame creeps on, one word after each pause of MAX_PAUSE cycles
                    if (frame_q.size() > 0) begin
                        if (pause_left > 0) begin
                            pause_left--;
                        end else if (frame_hold && frame_sent >= 2 && frame_idle < MAX_PAUSE) begin
                        end else begin
                            frame_sent++;
                            next_valid = 1;
                            next_data = frame_q.pop_front();
                            word_out(frame_marks.pop_front());
                            if (frame_q.size() > 0 && ($urandom % 100) < pause_percent) pause_left = 1 + int'($urandom % 6);
                        end
                    end
                end
                word_before = next_valid;
                if (half_rate && next_valid) paced_words++;
                frame_idle = frame_q.size() > 0 && frame_sent > 0 && !next_valid ? frame_idle + 1 : 0;
                if (frame_idle > MAX_PAUSE)
                    `BENCH_ERROR(("bench: link cycle %0d: the FPGA paused a frame for %0d cycles", link_cycle, frame_idle))
            end
        endcase
    endfunction

    // Credit port, sampled at each rising link edge
    function automatic void credit_monitor();
        bit marker;
        if (!outputs_judged) return;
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
        if (reset_phase == R_RELEASED && restart_sent_cycle >= 0 && link_cycle >= restart_sent_cycle) reset_phase = R_RUN;
        if (reset_phase == R_RELEASED) begin
            if (sample_valid)
                `BENCH_ERROR(("link cycle %0d: credit (channel %0d kind %0d) before the restart frame", link_cycle, sample_channel, sample_kind))
            if (!marker && last_marker < 0 && link_cycle > marker_deadline) begin
                `BENCH_ERROR(("link cycle %0d: no restart marker since reset ended", link_cycle))
                marker_deadline = NEVER;
            end
            if (marker && last_marker >= 0 && link_cycle - last_marker != 16)
                `BENCH_ERROR(("link cycle %0d: restart marker %0d cycles after the previous one, expected 16", link_cycle, link_cycle - last_marker))
            if (!marker && last_marker >= 0 && link_cycle - last_marker == 16)
                `BENCH_ERROR(("link cycle %0d: restart marker missing 16 cycles after the previous one", link_cycle))
            if (marker) begin
                if (last_marker < 0) first_marker_cycle = link_cycle;
                last_marker = link_cycle;
                marker_count++;
                fpga_marker();
            end
            return;
        end
        // A marker already on its way when the restart frame arrived is ignored
        if (marker && stop_window) stop_markers++;
        if (marker) begin
            if (link_cycle > restart_sent_cycle + 32) begin
                `BENCH_ERROR(("link cycle %0d: restart marker after the restart frame was taken", link_cycle))
                fpga_marker();
            end
            return;
        end
        if (!sample_valid) return;
        if (stop_window && sample_kind == 0) stop_data_credits[sample_channel]++;
        if (stop_window && sample_kind == 1) stop_desc_credits[sample_channel]++;
        if (sample_kind == 0) begin
            data_credit[sample_channel] += 8;
            words_credited[sample_channel] += 8;
            if (words_credited[sample_channel] > words_sent[sample_channel] + extra_words[sample_channel] || data_credit[sample_channel] > BUFFER_WORDS + extra_words[sample_channel])
                `BENCH_ERROR(("link cycle %0d: channel %0d data credit for %0d words, %0d sent", link_cycle, sample_channel, words_credited[sample_channel], words_sent[sample_channel]))
        end else begin
            desc_credit[sample_channel] += 1;
            descs_credited[sample_channel] += 1;
            if (descs_credited[sample_channel] > fpga_desc[sample_channel] + extra_descs[sample_channel] || desc_credit[sample_channel] > 32 + extra_descs[sample_channel])
                `BENCH_ERROR(("link cycle %0d: channel %0d descriptor credit %0d, %0d sent", link_cycle, sample_channel, descs_credited[sample_channel], fpga_desc[sample_channel]))
        end
    endfunction

    initial begin
        link_valid = 0;
        link_data = '0;
        forever begin
            @(posedge link_clk);
            link_cycle++;
            link_edge_time = $realtime;
            if (link_cycle == overflow_write_cycle) begin
                overflow_write_edge = core_edges;
                overflow_write_cycle = -1;
            end
            credit_monitor();
            if (outputs_judged && irq_expect >= 0 && irq !== 1'(irq_expect)) begin
                if (!irq_wrong) `BENCH_ERROR(("link cycle %0d: irq %b, expected %0d", link_cycle, irq, irq_expect))
                irq_wrong = 1;
            end else begin
                irq_wrong = 0;
            end
            if (window_end > 0 && core_edges >= window_start && core_edges < window_end) begin
                window_link_cycles++;
                if (sample_link_valid) window_link_busy++;
            end
            fpga_cycle();
            if (answer_due >= 0 && next_valid) old_words++;
            #2.0;
            link_valid = next_valid;
            link_data = next_data;
        end
    end

    // Expected pin value of UI k of segment s
    function automatic bit ui_at(int c, int s, int k);
        longint offset;
        offset = (longint'(k) * longint'(segs[c][s].step)) >> 24;
        return source_bits[c][segs[c][s].first_bit + offset];
    endfunction

    // Step one UI; 0 when the run ends there and the channel then waits at segment ns
    function automatic bit advance(int c, int s, int k, output int ns, output int nk);
        if (k + 1 < int'(segs[c][s].length)) begin
            ns = s;
            nk = k + 1;
            return 1;
        end
        ns = s + 1;
        nk = 0;
        if (segs[c][s].last) return 0;
        if (ns < segs[c].size() && segs[c][ns].trig) return 0;
        return 1;
    endfunction

    function automatic void checker_reset();
        for (int c = 0; c < CHANNELS; c++) begin
            cand_t x;
            x = '{playing: 0, seg: 0, k: 0, stalls: 0, played: 0, started: 0, ended: 0, stalled: 0,
                  start_seg: -1, first_stall_seg: -1, first_stall_k: -1, first_stall_cycle: -1};
            if (cands[c].size() > 0) stall_base[c] += cands[c][0].stalls;
            cands[c].delete();
            cands[c].push_back(x);
            lost[c] = 0;
            run_end_edge[c] = core_edges;
        end
    endfunction

    // Play one core cycle from candidate x; the follower is kept when the pins match
    function automatic void play_cycle(int c, cand_t x, bit u0, bit u1, bit from_ui1);
        int s1;
        int k1;
        int s2;
        int k2;
        bit e0;
        bit e1;
        cand_t y;
        y = x;
        y.started = !x.playing;
        if (!x.playing) y.start_seg = x.seg;
        y.ended = 0;
        y.stalled = 0;
        if (x.seg >= segs[c].size()) return;
        if (from_ui1) begin
            if (u0 != 0 || u1 != ui_at(c, x.seg, 0)) return;
            y.played = 1;
            y.playing = advance(c, x.seg, 0, s1, k1);
            y.seg = s1;
            y.k = k1;
            y.ended = !y.playing;
            next_cands.push_back(y);
            return;
        end
        e0 = ui_at(c, x.seg, x.k);
        if (advance(c, x.seg, x.k, s1, k1)) begin
            if (s1 >= segs[c].size()) return;
            e1 = ui_at(c, s1, k1);
            y.played = 2;
            y.playing = advance(c, s1, k1, s2, k2);
            y.seg = s2;
            y.k = k2;
        end else begin
            e1 = 0;
            y.played = 1;
            y.playing = 0;
            y.seg = s1;
            y.k = 0;
        end
        y.ended = !y.playing;
        if (e0 == u0 && e1 == u1) next_cands.push_back(y);
    endfunction

    function automatic void step_candidate(int c, cand_t x, bit u0, bit u1, longint cycle);
        cand_t y;
        y = x;
        y.played = 0;
        y.started = 0;
        y.ended = 0;
        y.stalled = 0;
        if (!x.playing) begin
            if (!u0 && !u1) next_cands.push_back(y);
            else if (x.seg < segs[c].size() && u0) play_cycle(c, x, u0, u1, 0);
            else if (x.seg < segs[c].size() && segs[c][x.seg].trig) play_cycle(c, x, u0, u1, 1);
            return;
        end
        play_cycle(c, x, u0, u1, 0);
        if (stall_ok[c] && !u0 && !u1) begin
            y.stalled = 1;
            y.stalls++;
            if (y.first_stall_seg < 0) begin
                y.first_stall_seg = x.seg;
                y.first_stall_k = x.k;
                y.first_stall_cycle = cycle;
            end
            next_cands.push_back(y);
        end
    endfunction

    function automatic string expected_text(int c, cand_t x);
        int s1;
        int k1;
        if (!x.playing) return $sformatf("00 (idle, next segment %0d of %0d)", x.seg, segs[c].size());
        if (x.seg >= segs[c].size()) return "a segment not yet defined";
        if (!advance(c, x.seg, x.k, s1, k1)) return $sformatf("%b0 (segment %0d UI %0d, then its end)", ui_at(c, x.seg, x.k), x.seg, x.k);
        if (s1 >= segs[c].size()) return "a segment not yet defined";
        return $sformatf("%b%b (segment %0d UI %0d)", ui_at(c, x.seg, x.k), ui_at(c, s1, k1), x.seg, x.k);
    endfunction

    // Starts: frames sent before, trigger latency for armed segments, no long wait for idle ones
    function automatic void note_start(int c, int s, longint cycle, int half, longint launch);
        int word;
        start_gap[c] = cycle - run_end_edge[c] - 1;
        start_edge[c] = cycle;
        word = int'(segs[c][s].first_bit / 32);
        if (s >= desc_done_edge[c].size() || desc_done_edge[c][s] > cycle)
            `BENCH_ERROR(("channel %0d: segment %0d started at core cycle %0d before its descriptor was sent", c, s, cycle))
        if (word >= word_done_edge[c].size() || word_done_edge[c][word] > cycle)
            `BENCH_ERROR(("channel %0d: segment %0d started at core cycle %0d before its first buffer word was sent", c, s, cycle))
        if (segs[c][s].trig) begin
            int latency;
            latency = 1000;
            start_trigger[c] = -1;
            for (int i = trigger_edges.size() - 1; i >= 0; i--) begin
                latency = int'(launch - trigger_edges[i]) + half;
                start_trigger[c] = trigger_edges[i];
                if (latency >= 3) break;
            end
            start_latency[c] = latency;
            if (latency > 10 || latency < 3) begin
                `BENCH_ERROR(("channel %0d: armed segment %0d started at core cycle %0d with no trigger in reach (latency %0d)", c, s, cycle, latency))
                return;
            end
            if (latency_expected >= 0 && latency != latency_expected)
                `BENCH_ERROR(("channel %0d: trigger latency %0d cycles, earlier starts took %0d", c, latency, latency_expected))
            if (latency_expected < 0) latency_expected = latency;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            latency_count++;
        end else begin
            longint ready;
            ready = 0;
            if (s < desc_done_edge[c].size()) ready = desc_done_edge[c][s];
            if (word < word_done_edge[c].size() && word_done_edge[c][word] > ready) ready = word_done_edge[c][word];
            // An idle channel decides to start in one cycle and plays from the next
            if (start_gap[c] < 1)
                `BENCH_ERROR(("channel %0d: burst at segment %0d started right after the previous one, with no idle cycle", c, s))
            else if (ready + 100 < run_end_edge[c] && start_gap[c] != 1)
                `BENCH_ERROR(("channel %0d: burst at segment %0d started %0d cycles after the previous one, its frames long there", c, s, start_gap[c]))
            if (ready < run_end_edge[c]) ready = run_end_edge[c];
            if (cycle - ready > 200)
                `BENCH_ERROR(("channel %0d: segment %0d started %0d core cycles after its frames and the previous run were done", c, s, cycle - ready))
        end
    endfunction

    function automatic void drop_duplicate_candidates();
        for (int i = 0; i < next_cands.size(); i++) begin
            for (int j = next_cands.size() - 1; j > i; j--) begin
                if (next_cands[j].playing == next_cands[i].playing && next_cands[j].seg == next_cands[i].seg && next_cands[j].k == next_cands[i].k)
                    next_cands.delete(j);
            end
        end
    endfunction

    // One core cycle of one channel; returns 1 played, 0 not, -1 unknown
    function automatic int check_channel(int c, bit u0, bit u1, longint cycle, int half, longint launch);
        int result;
        if (lost[c]) return -1;
        if (c == trace_channel) $display("TRACE c%0d cycle %0d pins %b%b expect %s ncand %0d", c, cycle, u0, u1, expected_text(c, cands[c][0]), cands[c].size());
        next_cands.delete();
        foreach (cands[c][i]) step_candidate(c, cands[c][i], u0, u1, cycle);
        drop_duplicate_candidates();
        if (next_cands.size() == 0) begin
            `BENCH_ERROR(("channel %0d core cycle %0d UI%0d-%0d: expected %s, seen %b%b", c, cycle, 2 * half, 2 * half + 1, expected_text(c, cands[c][0]), u0, u1))
            lost[c] = 1;
            return -1;
        end
        if (next_cands.size() > 32) begin
            `BENCH_ERROR(("channel %0d core cycle %0d: pins too ambiguous to follow", c, cycle))
            lost[c] = 1;
            return -1;
        end
        cands[c] = next_cands;
        result = cands[c][0].played > 0;
        foreach (cands[c][i]) if ((cands[c][i].played > 0) != (result > 0)) result = -1;
        if (cands[c].size() == 1) begin
            if (cands[c][0].started) note_start(c, cands[c][0].start_seg, cycle, half, launch);
            if (cands[c][0].ended) run_end_edge[c] = cycle;
            if (cands[c][0].stalled && cycle >= window_start && cycle < window_end) window_stall_uis += 2;
        end
        if (result > 0 && cycle >= window_start && cycle < window_end) window_uis[c] += cands[c][0].played;
        return result;
    endfunction

    // Core edge at which the FPGA sent the buffer word holding the source bit of UI k of segment s
    function automatic longint word_sent_edge(int c, int s, int k);
        longint word;
        word = (segs[c][s].first_bit + ((longint'(k) * longint'(segs[c][s].step)) >> 24)) / 32;
        return word < word_done_edge[c].size() ? word_done_edge[c][word] : NEVER;
    endfunction

    // Core edge by which the FPGA had sent every word and descriptor that one cycle of candidate x needs
    function automatic longint cycle_sent_edge(int c, cand_t x);
        longint latest;
        longint other;
        int s1;
        int k1;
        latest = word_sent_edge(c, x.seg, x.k);
        if (advance(c, x.seg, x.k, s1, k1) && s1 < segs[c].size()) begin
            other = word_sent_edge(c, s1, k1);
            if (other > latest) latest = other;
            if (s1 != x.seg) begin
                other = s1 < desc_done_edge[c].size() ? desc_done_edge[c][s1] : NEVER;
                if (other > latest) latest = other;
            end
        end
        return latest;
    endfunction

    // One muted core cycle of one channel: a playing channel goes on unseen and an idle one stays idle.
    // Where underruns are allowed, a playing channel may also stall while what it needs is missing or
    // has just been sent. It cannot play a word before the buffer has it, three link cycles after the
    // word was sent. Returns 1 when the channel played.
    function automatic bit skip_channel(int c, longint cycle);
        bit played;
        played = 0;
        next_cands.delete();
        foreach (cands[c][i]) begin
            cand_t x;
            x = cands[c][i];
            if (x.playing) begin
                int s1;
                int k1;
                bit e0;
                bit e1;
                played = 1;
                if (x.seg >= segs[c].size()) continue;
                if (stall_ok[c]) begin
                    longint sent;
                    cand_t y;
                    sent = cycle_sent_edge(c, x);
                    if (cycle < sent + STALL_WINDOW) begin
                        y = x;
                        y.played = 0;
                        y.started = 0;
                        y.ended = 0;
                        y.stalled = 1;
                        y.stalls++;
                        if (y.first_stall_seg < 0) begin
                            y.first_stall_seg = x.seg;
                            y.first_stall_k = x.k;
                            y.first_stall_cycle = cycle;
                        end
                        next_cands.push_back(y);
                    end
                    if (cycle < sent + longint'($floor(3.0 * LINK_PERIOD / core_period))) continue;
                end
                e0 = ui_at(c, x.seg, x.k);
                e1 = 0;
                if (advance(c, x.seg, x.k, s1, k1) && s1 < segs[c].size()) e1 = ui_at(c, s1, k1);
                play_cycle(c, x, e0, e1, 0);
            end else begin
                x.played = 0;
                x.started = 0;
                x.ended = 0;
                x.stalled = 0;
                next_cands.push_back(x);
            end
        end
        drop_duplicate_candidates();
        if (next_cands.size() == 0) begin
            `BENCH_ERROR(("channel %0d core cycle %0d: muted while playing %s", c, cycle, expected_text(c, cands[c][0])))
            lost[c] = 1;
            return 0;
        end
        cands[c] = next_cands;
        if (cands[c].size() == 1 && cands[c][0].ended) run_end_edge[c] = cycle;
        return played;
    endfunction

    function automatic void skip_muted_word(longint launch);
        muted_playing = 0;
        for (int half = 0; half < 2; half++)
            for (int c = 0; c < CHANNELS; c++)
                if (!pins_hidden[c] && !lost[c] && skip_channel(c, launch + half)) muted_playing = 1;
    endfunction

    function automatic void note_mute_latency(bit mute, longint launch, int latency);
        string action;
        string pins;
        action = mute ? "set" : "cleared";
        pins = mute ? "muted" : "unmuted";
        $display("MUTE %s at core edge %0d, first %s word launched at edge %0d: %0d core cycles", action, mute_take_edge, pins, launch, latency);
        if (latency < MUTE_LATENCY_MIN || latency > MUTE_LATENCY_MAX)
            `BENCH_ERROR(("pins %s %0d core cycles after MUTE was %s, expected %0d to %0d", pins, latency, action, MUTE_LATENCY_MIN, MUTE_LATENCY_MAX))
        mute_latencies[mute].push_back(latency);
    endfunction

    // Find the first word that shows a MUTE write. Its latency is measured only where the words on both
    // sides of the change would show pattern UIs unmuted.
    function automatic void follow_mute(longint launch, logic [31:0] data, logic valid);
        int latency;
        latency = int'(launch - mute_take_edge);
        if (mute_set == pins_muted) begin
            mute_take_edge = -1;
        end else if (mute_set) begin
            if (valid === 0) begin
                if (last_word_valid) note_mute_latency(1, launch, latency);
                pins_muted = 1;
                mute_take_edge = -1;
            end else if (latency > MUTE_LATENCY_MAX) begin
                `BENCH_ERROR(("core cycle %0d: ser_valid still high %0d core cycles after MUTE was set, expected the mute within %0d",
                              launch, latency, MUTE_LATENCY_MAX))
                pins_muted = 1;
                mute_take_edge = -1;
            end
        end else begin
            if (data !== 0 || valid !== 0) begin
                if (muted_playing) note_mute_latency(0, launch, latency);
                pins_muted = 0;
                mute_take_edge = -1;
            end else if (latency > MUTE_LATENCY_MAX) begin
                if (muted_playing)
                    `BENCH_ERROR(("core cycle %0d: pins still at 0 %0d core cycles after MUTE was cleared, expected playback within %0d",
                                  launch, latency, MUTE_LATENCY_MAX))
                pins_muted = 0;
                mute_take_edge = -1;
            end
        end
    endfunction

    // One ser_data word: two core cycles of every channel
    function automatic void check_word(logic [31:0] data, logic valid);
        longint launch;
        bit played_known;
        bit unknown;
        launch = core_edges - 1;
        launch_parity = launch % 2;
        if (pins_stopped) begin
            // A MUTE write while stopped shows nothing
            if (mute_take_edge >= 0 && launch >= mute_take_edge + MUTE_LATENCY_MIN) begin
                pins_muted = mute_set;
                mute_take_edge = -1;
            end
            if (data !== 0 || valid !== 0)
                `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b while playback is stopped, expected 0", launch, data, valid))
            return;
        end
        if (mute_take_edge >= 0 && launch > mute_take_edge) follow_mute(launch, data, valid);
        if (pins_muted) begin
            if (data !== 0 || valid !== 0)
                `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b while muted, expected 0", launch, data, valid))
            last_word_valid = 0;
            if (launch >= blank_until) skip_muted_word(launch);
            return;
        end
        if (overflow_write_edge >= 0 && launch > overflow_write_edge) begin
            if (valid === 0) begin
                note_stop(launch, data);
                last_word_valid = 0;
                return;
            end
            if (launch - overflow_write_edge > STOP_LATENCY_MAX) begin
                `BENCH_ERROR(("core cycle %0d: ser_valid still high %0d core cycles after the overflow, expected the stop within %0d",
                              launch, launch - overflow_write_edge, STOP_LATENCY_MAX))
                overflow_write_edge = -1;
            end
        end
        last_word_valid = valid === 1;
        if (launch < blank_until) return;
        played_known = 0;
        unknown = 0;
        for (int half = 0; half < 2; half++) begin
            for (int c = 0; c < CHANNELS; c++) begin
                int result;
                if (pins_hidden[c]) continue;
                result = check_channel(c, data[4 * c + 2 * half], data[4 * c + 2 * half + 1], launch + half, half, launch);
                if (result > 0) played_known = 1;
                if (result < 0) unknown = 1;
            end
        end
        if (played_known && !valid)
            `BENCH_ERROR(("core cycle %0d: ser_valid low in a word with pattern UIs (%h)", launch, data))
        if (!played_known && !unknown && valid)
            `BENCH_ERROR(("core cycle %0d: ser_valid high in a word without pattern UIs (%h)", launch, data))
    endfunction

    always @(posedge ser_clk) begin
        ser_rises++;
        if (outputs_judged && rst_n) check_word(ser_data, ser_valid);
    end

    // Check the first word without ser_valid after an overflow
    function automatic void note_stop(longint launch, logic [31:0] data);
        int latency;
        latency = int'(launch - overflow_write_edge);
        $display("overflow written after core edge %0d, first stopped word launched at edge %0d: %0d core cycles", overflow_write_edge, launch, latency);
        if (!last_word_valid)
            `BENCH_ERROR(("bench: ser_valid was already low before the stop at core cycle %0d, so its latency is not known", launch))
        if (data !== 0)
            `BENCH_ERROR(("core cycle %0d: first word without ser_valid after the overflow shows %h, expected 0", launch, data))
        if (latency < STOP_LATENCY_MIN || latency > STOP_LATENCY_MAX)
            `BENCH_ERROR(("playback stopped %0d core cycles after the overflow, expected %0d to %0d", latency, STOP_LATENCY_MIN, STOP_LATENCY_MAX))
        stop_latencies.push_back(latency);
        overflow_write_edge = -1;
        pins_stopped = 1;
    endfunction

    // Serializer timing: ser_clk rises 1.5 core periods after the word changes, period two core cycles
    // Wait on the change in a process of its own, since a bare always block here reads as combinational logic.
    // In test mode ser_data[15:0] carry the scan outputs, which change on core_clk edges, so leave them out.
    logic [31:0] ser_data_shown;

    assign ser_data_shown = test_mode ? ser_data & 32'hFFFF_0000 : ser_data;

    initial begin
        forever begin
            @(ser_data_shown or ser_valid);
            ser_change_time = $realtime;
            ser_change_pending = 1;
        end
    end

    always @(posedge ser_clk) begin
        if (ser_timing_on && rst_n && outputs_judged && core_edges > blank_until + 4 && ser_rise_time > 0) begin
            if (ser_change_pending && ($realtime - ser_change_time < 1.5 * core_period - 0.02 || $realtime - ser_change_time > 1.5 * core_period + 0.02))
                `BENCH_ERROR(("%0.3f ns: ser_data changed %0.3f ns before ser_clk rose, expected %0.3f", $realtime, $realtime - ser_change_time, 1.5 * core_period))
            if ($realtime - ser_rise_time < 2.0 * core_period - 0.02 || $realtime - ser_rise_time > 2.0 * core_period + 0.02)
                `BENCH_ERROR(("%0.3f ns: ser_clk period %0.3f ns, expected %0.3f", $realtime, $realtime - ser_rise_time, 2.0 * core_period))
        end
        ser_change_pending = 0;
        ser_rise_time = $realtime;
    end

    always @(negedge ser_clk) begin
        if (ser_timing_on && rst_n && outputs_judged && core_edges > blank_until + 4 && ser_rise_time > 0)
            if ($realtime - ser_rise_time < core_period - 0.02 || $realtime - ser_rise_time > core_period + 0.02)
                `BENCH_ERROR(("%0.3f ns: ser_clk high for %0.3f ns, expected %0.3f", $realtime, $realtime - ser_rise_time, core_period))
    end

    // No UI may reach the pins while they are watched. Only the first is reported.
    always @(negedge core_clk) begin
        if (pins_watched && outputs_judged && (ser_data_shown !== 0 || ser_valid !== 0)) begin
            `BENCH_ERROR(("core cycle %0d: ser_data %h ser_valid %b while no UI may show", core_edges, ser_data_shown, ser_valid))
            pins_watched = 0;
        end
    end

    // Waits
    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_link(int cycles);
        repeat (cycles) @(posedge link_clk);
    endtask

    task automatic wait_edge(longint cycle);
        wait (core_edges >= cycle);
    endtask

    // Stop a clock while it is low
    task automatic stop_core_clk();
        @(negedge core_clk);
        core_stop = 1;
        ser_timing_on = 0;
    endtask

    task automatic stop_link_clk();
        link_stop = 1;
        wait (link_halted);
    endtask

    task automatic start_clocks();
        core_stop = 0;
        link_stop = 0;
        wait_core(16);
        ser_timing_on = 1;
    endtask

    // Trigger pulse at a phase after the given core edge
    task automatic pulse_trigger_at(longint cycle, real phase);
        wait_edge(cycle);
        #(phase);
        trigger = 1;
        trigger_edges.push_back(core_edges);
        #(3.0 * core_period);
        trigger = 0;
        #(2.0 * core_period);
    endtask

    task automatic pulse_trigger(real phase);
        pulse_trigger_at(core_edges + 1, phase);
    endtask

    // Marks the 32nd rising edge of each frame, where a write is complete
    event spi_frame_edge;

    // SPI master: up to 64 rising edges under one chip select, MOSI from bit 63 down. MISO is taken at
    // each rising edge, then once more after the last edge and just after spi_cs_n rises.
    task automatic spi_transfer(input logic [63:0] mosi, input int bits, input bit cs_early,
                                output logic [63:0] miso, output logic miso_last, output logic miso_released);
        miso = '0;
        spi_sclk = 0;
        spi_mosi = mosi[63];
        spi_cs_n = 0;
        for (int i = 0; i < bits; i++) begin
            #(SCLK_HALF);
            miso[63 - i] = spi_miso;
            spi_sclk = 1;
            if (i % 32 == 31) -> spi_frame_edge;
            if (cs_early && i == bits - 1) begin
                #1.0;
                spi_cs_n = 1;
                #(SCLK_HALF - 1.0);
                spi_sclk = 0;
            end else begin
                #(SCLK_HALF);
                spi_sclk = 0;
                if (i < bits - 1) spi_mosi = mosi[62 - i];
            end
        end
        #5.0;
        miso_last = spi_miso;
        spi_cs_n = 1;
        #1.0;
        miso_released = spi_miso;
        spi_mosi = 0;
        #(SCLK_PERIOD - 1.0);
    endtask

    task automatic spi_frame(input logic [31:0] mosi, output logic [31:0] miso, input int bits = 32, input bit cs_early = 0);
        logic [63:0] answer;
        logic last;
        logic released;
        spi_transfer({mosi, 32'h0}, bits, cs_early, answer, last, released);
        miso = answer[63:32];
    endtask

    task automatic spi_read(input int address, output logic [15:0] data, input bit expect_ready = 1);
        logic [31:0] miso;
        spi_frame({1'b0, 7'(address), 8'($urandom), 16'($urandom)}, miso);
        data = miso[15:0];
        if (miso[31:17] != 0)
            `BENCH_ERROR(("SPI read of 0x%02h: MISO bits 31:17 are %h, expected 0", address, miso[31:17]))
        else if (miso[16] != expect_ready)
            `BENCH_ERROR(("SPI read of 0x%02h: ready bit %b, expected %b", address, miso[16], expect_ready))
        else if (!miso[16] && miso[15:0] != 0)
            `BENCH_ERROR(("SPI read of 0x%02h: data %h without the ready bit", address, miso[15:0]))
    endtask

    task automatic spi_expect(input int address, input logic [15:0] expected, input string name, input logic [15:0] mask = 16'hFFFF);
        logic [15:0] data;
        spi_read(address, data);
        if ((data & mask) !== (expected & mask))
            `BENCH_ERROR(("%s (0x%02h) reads %h, expected %h", name, address, data & mask, expected & mask))
    endtask

    task automatic spi_write(input int address, input logic [15:0] data, input bit cs_early = 0);
        logic [31:0] miso;
        spi_frame({1'b1, 7'(address), 8'($urandom), data}, miso, 32, cs_early);
    endtask

    task automatic spi_cut(input int address, input logic [15:0] data, input int bits);
        logic [31:0] miso;
        spi_frame({1'b1, 7'(address), 8'($urandom), data}, miso, bits, 1'($urandom));
    endtask

    // Resets
    function automatic void note_reset_start(int settle);
        if (frame_hold && !(frame_q.size() > 0 && frame_kind == 0 && frame_sent >= 2))
            `BENCH_ERROR(("bench: link cycle %0d: the reset did not start inside the held data frame", link_cycle))
        reset_phase = R_SETTLE;
        settle_until = link_cycle + settle;
        restart_sent_cycle = -1;
        last_marker = -1;
        resets_seen++;
    endfunction

    function automatic void note_reset_end(bit markers_required = 1);
        reset_phase = R_RELEASED;
        marker_deadline = markers_required ? link_cycle + 40 : NEVER;
        last_marker = -1;
        release_cycle = link_cycle;

        // Take the pins as blank before the first word after the reset. ser_clk stops in reset, so the last
        // word judged can be one from before it, and a MUTE set on the release would then count as measured.
        last_word_valid = 0;
    endfunction

    // Every output at 0, scan outputs aside
    task automatic check_outputs_idle(string when);
        if (ser_data_shown !== 0 || ser_valid !== 0 || ser_clk !== 0 || credit_valid !== 0 || credit_channel !== 0 || credit_kind !== 0 || irq !== 0 || spi_miso !== 0)
            `BENCH_ERROR(("%s: ser_data %h ser_valid %b ser_clk %b credit %b/%0d/%b irq %b spi_miso %b, expected all 0",
                          when, ser_data_shown, ser_valid, ser_clk, credit_valid, credit_channel, credit_kind, irq, spi_miso))
    endtask

    task automatic chip_reset_assert();
        rst_n = 0;
        note_reset_start(1);
        mute_set = 0;
        mute_take_edge = -1;
        pins_muted = 0;
        muted_playing = 0;
        blank_until = NEVER;
        irq_expect = -1;
        #20.0;
        if (outputs_judged) check_outputs_idle("in reset");
        outputs_judged = 1;
    endtask

    task automatic chip_reset_release(bit markers_required = 1);
        rst_n = 1;
        reset_rise_edge = core_edges;
        note_reset_end(markers_required);
        for (int c = 0; c < CHANNELS; c++) stall_base[c] = 0;
        checker_reset();
        for (int c = 0; c < CHANNELS; c++) stall_base[c] = 0;
        blank_until = core_edges + 2;
        irq_expect = 0;
        ser_change_pending = 0;
    endtask

    // The write acts a few core cycles after the frame's 32nd edge, long before the write task returns,
    // so both reset windows start at that edge
    task automatic datapath_reset(bit cs_early = 0);
        blank_until = NEVER;
        fork
            spi_write(REG_CONTROL, {14'h0000, mute_set, 1'b1}, cs_early);
            begin
                @(spi_frame_edge);
                note_reset_start(12);
            end
        join
        blank_until = core_edges + 24;
        checker_reset();
    endtask

    // Note how many link cycles after the write's last edge the first marker came
    task automatic datapath_release();
        ser_timing_on = 0;
        fork
            spi_write(REG_CONTROL, {14'h0000, mute_set, 1'b0});
            begin
                @(spi_frame_edge);
                note_reset_end();
            end
        join
        wait_core(16);
        if (first_marker_cycle > release_cycle) marker_lag = int'(first_marker_cycle - release_cycle);
        ser_timing_on = 1;
    endtask

    // Write CONTROL.MUTE with DATAPATH_RESET at 0. The frame's 32nd spi_sclk edge is placed half-way
    // between two core edges, and the register takes the write on the third core edge after it. Lag 0
    // makes that edge a word launch edge and lag 1 the edge after one. With -1 the frame starts at once.
    task automatic write_mute(bit mute, int lag = -1);
        real frame;
        real phase;
        longint take_edge;
        frame = SCLK_HALF + 31.0 * SCLK_PERIOD;
        phase = 0.5 * core_period - (frame - $floor(frame / core_period) * core_period);
        while (phase < 0.1) phase += core_period;
        forever begin
            @(posedge core_clk);
            #0.05;
            take_edge = core_edges + longint'($floor((phase + frame) / core_period)) + 3;
            if (lag < 0 || (take_edge - launch_parity) % 2 == lag) break;
        end
        #(phase - 0.05);
        fork
            spi_write(REG_CONTROL, {14'h0000, mute, 1'b0});
            begin
                @(spi_frame_edge);
                mute_take_edge = core_edges + 3;
                mute_set = mute;
            end
        join
    endtask

    function automatic bit all_sent(int c);
        return (fpga_desc[c] >= segs[c].size() || fpga_desc[c] >= desc_limit[c]) && (fpga_bit[c] >= source_bits[c].size() || fpga_bit[c] >= bit_limit[c]);
    endfunction

    function automatic bit channel_done(int c);
        return !lost[c] && cands[c].size() == 1 && !cands[c][0].playing && cands[c][0].seg >= segs[c].size();
    endfunction

    function automatic bit seg_started(int c, int s);
        return cands[c][0].seg > s || (cands[c][0].playing && cands[c][0].seg == s);
    endfunction

    task automatic wait_streams_done(int max_cycles);
        longint deadline;
        bit done;
        deadline = core_edges + max_cycles;
        done = 0;
        while (!done && core_edges < deadline) begin
            wait_core(16);
            done = frame_q.size() == 0;
            for (int c = 0; c < CHANNELS; c++) if (!pins_hidden[c] && (!channel_done(c) || !all_sent(c))) done = 0;
        end
        if (!done) begin
            for (int c = 0; c < CHANNELS; c++)
                if (!pins_hidden[c] && (!channel_done(c) || !all_sent(c)))
                    `BENCH_ERROR(("channel %0d not done after %0d cycles: at segment %0d of %0d (playing %0d), FPGA sent %0d descriptors and %0d of %0d bits, credit %0d words %0d slots",
                                  c, max_cycles, cands[c][0].seg, segs[c].size(), cands[c][0].playing, fpga_desc[c], fpga_bit[c], source_bits[c].size(), data_credit[c], desc_credit[c]))
        end
    endtask

    // Descriptors all fetched and every written word taken, so credit is back but for the remainder below 8 words
    task automatic check_credits_returned();
        wait_link(300);
        for (int c = 0; c < CHANNELS; c++) begin
            if (desc_credit[c] != 32)
                `BENCH_ERROR(("channel %0d: descriptor credit %0d at rest, expected 32", c, desc_credit[c]))
            if (data_credit[c] != BUFFER_WORDS - int'(words_sent[c] % 8))
                `BENCH_ERROR(("channel %0d: data credit %0d at rest after %0d words, expected %0d", c, data_credit[c], words_sent[c], BUFFER_WORDS - words_sent[c] % 8))
        end
    endtask

    task automatic wait_loaded(int max_cycles);
        longint deadline;
        bit done;
        deadline = link_cycle + max_cycles;
        done = 0;
        while (!done && link_cycle < deadline) begin
            wait_link(4);
            done = frame_q.size() == 0;
            for (int c = 0; c < CHANNELS; c++) if (!all_sent(c)) done = 0;
        end
        wait_link(100);
    endtask

    task automatic check_fill_empty();
        for (int c = 0; c < CHANNELS; c++) spi_expect(REG_FILL + c, 16'h0000, $sformatf("FILL[%0d]", c));
    endtask

    // Let every stream sent so far play unseen, then take each channel as idle after its last segment.
    // The channels must take every word and descriptor as they do unmuted.
    task automatic play_muted(int max_cycles);
        longint deadline;
        logic [15:0] active;
        bit done;
        wait_loaded(4000);
        deadline = core_edges + max_cycles;
        done = 0;
        while (!done && core_edges < deadline) begin
            wait_core(16);
            spi_read(REG_CHANNEL_ACTIVE, active);
            done = active == 0 && frame_q.size() == 0;
            for (int c = 0; c < CHANNELS; c++) if (!all_sent(c)) done = 0;
        end
        $display("streams played while muted, CHANNEL_ACTIVE %h at core cycle %0d", active, core_edges);
        if (!done)
            `BENCH_ERROR(("streams sent while muted not played after %0d core cycles, CHANNEL_ACTIVE %h", max_cycles, active))
        check_credits_returned();
        check_fill_empty();
        for (int c = 0; c < CHANNELS; c++) begin
            cand_t x;
            x = cands[c][0];
            x.playing = 0;
            x.seg = segs[c].size();
            x.k = 0;
            x.played = 0;
            x.started = 0;
            x.ended = 0;
            x.stalled = 0;
            cands[c].delete();
            cands[c].push_back(x);
            run_end_edge[c] = core_edges;
        end
    endtask

    function automatic void report_mute_latencies();
        for (int mute = 1; mute >= 0; mute--) begin
            int lowest;
            int highest;
            string action;
            string pins;
            action = mute ? "set" : "clear";
            pins = mute ? "muted" : "unmuted";
            lowest = 1000;
            highest = -1;
            foreach (mute_latencies[mute][i]) begin
                if (mute_latencies[mute][i] < lowest) lowest = mute_latencies[mute][i];
                if (mute_latencies[mute][i] > highest) highest = mute_latencies[mute][i];
            end
            if (mute_latencies[mute].size() == 0) begin
                $display("no MUTE %s measured", action);
                continue;
            end
            $display("%0d MUTE %ss measured, %0d to %0d core cycles to the first %s word", mute_latencies[mute].size(), action, lowest, highest, pins);
            $display("FIGURE mute_%s_cycles %0d", action, highest);
        end
    endfunction

    function automatic int stalls_of(int c);
        return stall_base[c] + cands[c][0].stalls;
    endfunction

    task automatic check_underrun_registers();
        logic [15:0] channels;
        channels = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            spi_expect(REG_UNDERRUN_COUNT + c, 16'(2 * stalls_of(c)), $sformatf("UNDERRUN_COUNT[%0d]", c));
            if (stalls_of(c) > 0) channels[c] = 1;
        end
        spi_expect(REG_UNDERRUN_CHANNELS, channels, "UNDERRUN_CHANNELS");
        spi_expect(REG_STATUS, channels != 0 ? 16'h0004 : 16'h0000, "STATUS.UNDERRUN", 16'h0004);
    endtask

    task automatic wait_restart();
        longint deadline;
        deadline = link_cycle + 300;
        while (reset_phase != R_RUN && link_cycle < deadline) wait_link(1);
        if (reset_phase != R_RUN) `BENCH_ERROR(("restart handshake not done in 300 link cycles"))
    endtask

    task automatic progress(string text);
        $display("[%0.2f us] %s: %s", $realtime / 1000.0, test_name, text);
    endtask

    function automatic void finish_run();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endfunction

    // Name the part from its ID, read as the first frame after rst_n rises
    task automatic check_part();
        logic [15:0] id;
        string found;
        spi_read(REG_ID, id);
        found = id == ID_150MHZ ? "pg_chip" : id == ID_DEEP ? "pg_chip_deep" : "no known part";
        progress($sformatf("ID %h as the first SPI frame: %s; bench built for %s with %0d-word buffers", id, found, PART, BUFFER_WORDS));
        if (id !== PART_ID)
            `BENCH_ERROR(("ID reads %h (%s), expected %h for %s", id, found, PART_ID, PART))
    endtask

    // Smoke

    task automatic test_smoke();
        logic [15:0] data;
        int taken;
        wait_restart();
        progress("one segment per channel, channel 3's descriptor held back");
        desc_limit[3] = 0;
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 1, 20, 120);
        add_segment(3, 1000, 32'h0100_0000, 0, 1);
        wait_link(300);
        // The resampler may read a few words ahead into its bit window, and those count as taken
        spi_read(REG_FILL + 3, data);
        taken = int'(words_sent[3]) - int'(data);
        $display("channel 3 holds %0d of %0d words with its descriptor held back", data, words_sent[3]);
        if (taken < 0 || taken > 4)
            `BENCH_ERROR(("FILL[3] reads %0d with %0d words sent and no descriptor", data, words_sent[3]))
        if (data_credit[3] != BUFFER_WORDS - int'(words_sent[3]) + 8 * (taken / 8))
            `BENCH_ERROR(("channel 3 data credit %0d with %0d words sent and FILL %0d", data_credit[3], words_sent[3], data))
        desc_limit[3] = 1 << 30;
        wait_streams_done(4000);
        check_credits_returned();
        spi_expect(REG_CHANNEL_ACTIVE, 16'h0000, "CHANNEL_ACTIVE at rest");
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE");
    endtask

    // Sustained workload

    task automatic test_workload();
        real lowest;
        int counts_open;
        int counts_closed;
        int pin_total;
        logic [15:0] data;
        min_frame_bits = 192;
        wait_restart();
        // Short first bursts leave word remainders below 8 for the credit count
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 20, 200);
        for (int c = 0; c < CHANNELS; c++) begin
            longint uis;
            add_segment(c, rand_range(40, 510), rand_range(32'h0010_0000, 32'h00F0_0000), 0, 0);
            uis = 0;
            if (c == 0) begin
                // Three buffers' worth of bits in one segment
                add_segment(0, 6 * BUFFER_BITS, 32'h0080_0000, 0, 0);
                uis = 6 * BUFFER_BITS;
            end
            while (uis < 50000) begin
                int unsigned length;
                length = rand_range(2, 510);
                add_segment(c, length, rand_range(32'h0010_0000, 32'h00F0_0000), 0, 0);
                uis += length;
            end
            add_segment(c, rand_range(2, 510), rand_step(), 0, 1);
        end
        window_start = core_edges + 4000;
        window_end = window_start + 20000;
        progress($sformatf("eight channels streaming, channel 0 with a %0d-bit segment", 3 * BUFFER_BITS));
        wait_edge(window_start - 1400);
        counts_open = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            spi_read(REG_UNDERRUN_COUNT + c, data);
            counts_open += data;
        end
        wait_edge(window_start);
        progress("measured window open");
        wait_edge(window_end);
        counts_closed = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            spi_read(REG_UNDERRUN_COUNT + c, data);
            counts_closed += data;
        end
        progress("measured window closed");

        // Channel 0's long segment alone takes 3 * BUFFER_BITS cycles, which outlasts the window on the deep part
        wait_streams_done(6000 + 3 * (BUFFER_BITS - 8192));
        lowest = 2.0;
        for (int c = 0; c < CHANNELS; c++) begin
            real rate;
            rate = real'(window_uis[c]) / real'(window_end - window_start);
            $display("channel %0d: %0d pattern UIs in %0d cycles, %0.3f per cycle, %0d words sent", c, window_uis[c], window_end - window_start, rate, words_sent[c]);
            if (rate < lowest) lowest = rate;
        end
        pin_total = 0;
        for (int c = 0; c < CHANNELS; c++) pin_total += 2 * stalls_of(c);
        $display("underrun UIs: %0d at the pins over the run, %0d in UNDERRUN_COUNT across the window", pin_total, counts_closed - counts_open);
        $display("FIGURE underrun_uis %0d", counts_closed - counts_open + window_stall_uis);
        $display("FIGURE uis_per_cycle %0.3f", lowest);
        $display("FIGURE link_use_pct %0.1f", 100.0 * real'(window_link_busy) / real'(window_link_cycles));
        if (counts_closed != counts_open) `BENCH_ERROR(("%0d underrun UIs counted across the measured window", counts_closed - counts_open))
        check_credits_returned();
        check_underrun_registers();
    endtask

    // Burst tails at every bit count modulo 32

    task automatic test_tails();
        int tails[$];
        for (int t = 0; t < 32; t++) if (t != 20) tails.push_back(t);
        tails.shuffle();
        // Channel 0 starts with the armed segment of 20 bits
        tails.push_front(20);
        random_sizes = 1;
        pause_percent = 10;
        idle_percent = 20;
        wait_restart();
        progress("32 bursts ending at every bit count modulo 32");
        for (int i = 0; i < 32; i++) begin
            int c;
            int segments;
            longint total;
            longint need;
            int unsigned step;
            c = i % CHANNELS;
            if (i == 0) begin
                add_segment(c, length_for_bits(20, 32'h00A0_0000), 32'h00A0_0000, 1, 1);
                continue;
            end
            segments = int'($urandom % 3);
            total = 0;
            for (int s = 0; s < segments; s++) begin
                int unsigned length;
                int unsigned seg_step;
                length = rand_range(s == 0 ? 40 : 2, 200);
                seg_step = rand_step();
                add_segment(c, length, seg_step, 0, 0);
                total += bits_used(length, seg_step);
            end
            need = (tails[i] - total) % 32;
            if (need < 0) need += 32;
            if (need < 2) need += 32;
            if ($urandom % 2 || segments == 0) need += 32;
            step = $urandom % 2 ? 32'h0100_0000 : rand_range(32'h0040_0000, 32'h00FF_FFFF);
            add_segment(c, length_for_bits(need, step), step, 0, 1);
            if ((total + bits_used(length_for_bits(need, step), step)) % 32 != tails[i])
                `BENCH_ERROR(("bench: burst %0d uses %0d bits, wanted %0d modulo 32", i, total + bits_used(length_for_bits(need, step), step), tails[i]))
        end
        // A burst whose last cycle shows bit 31 of one word and bit 0 of the next, then a burst that is ready
        add_segment(1, 2000, 32'h0080_0000, 0, 0);
        add_segment(1, 3, 32'h0080_0000, 0, 0);
        begin
            longint start;
            start = source_bits[1].size();
            add_segment(1, int'((start + 32) / 32 * 32 - start + 1), 32'h0100_0000, 0, 1);
        end
        add_burst(1, 1, 60, 100);
        wait_loaded(2000);
        progress("trigger for the armed 20-bit segment");
        pulse_trigger(0.3 * core_period);
        wait_streams_done(12000);
        check_credits_returned();
        check_fill_empty();
    endtask

    // Short-segment bursts

    // All eight channels start together from an armed 16-UI lead-in, play a run of short segments, then a
    // 64-UI segment with the last flag. Each lookahead holds LOOKAHEAD descriptors behind the segment in
    // play, and the fetch unit refills one entry per core cycle for all eight channels, so the channel
    // served last gets its first refill after cycle 8 plus the fetch latency. The run and the segment after
    // it need one descriptor more than the run is long, and in run cycle t a channel already needs
    // descriptor t + 1. A run of LOOKAHEAD - 1 segments therefore needs no refill and never underruns. A run
    // of LOOKAHEAD 2-UI segments needs a refill by cycle LOOKAHEAD, too early for the channels served last,
    // which underrun in the last cycle of the run, where the next descriptor is checked.
    localparam int LOOKAHEAD = 6;

    task automatic short_run(int shorts, int unsigned short_length, bit stalls_allowed, output int underrun_channels);
        int first[CHANNELS];
        int stalls_before[CHANNELS];
        for (int c = 0; c < CHANNELS; c++) begin
            first[c] = segs[c].size();
            stalls_before[c] = cands[c][0].stalls;
            cands[c][0].first_stall_seg = -1;
            add_segment(c, 16, rand_step(), 1, 0);
            all_ones = stalls_allowed;
            for (int i = 0; i < shorts; i++) add_segment(c, short_length > 0 ? short_length : rand_range(2, 4), rand_step(), 0, 0);
            add_segment(c, 64, rand_step(), 0, 1);
            all_ones = 0;
            stall_ok[c] = stalls_allowed;
        end
        wait_loaded(2000);
        pulse_trigger(0.5 * core_period);
        wait_streams_done(3000);
        underrun_channels = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            int at;
            if (cands[c][0].stalls == stalls_before[c]) continue;
            underrun_channels++;
            at = cands[c][0].first_stall_seg - first[c];
            $display("channel %0d: %0d underrun cycles, first at segment %0d UI %0d of the run", c, cands[c][0].stalls - stalls_before[c], at, cands[c][0].first_stall_k);
            if (at != shorts)
                `BENCH_ERROR(("channel %0d: underrun at segment %0d UI %0d of the run, expected in segment %0d, the last short one", c, at, cands[c][0].first_stall_k, shorts))
        end
        $display("runs of %0d short segments: %0d of 8 channels underran", shorts, underrun_channels);
    endtask

    task automatic test_burst();
        int underran;
        wait_restart();
        irq_expect = 0;
        progress($sformatf("runs of %0d 2- to 4-UI segments on all channels", LOOKAHEAD - 1));
        short_run(LOOKAHEAD - 1, 0, 0, underran);
        progress($sformatf("runs of %0d 2-UI segments on all channels", LOOKAHEAD - 1));
        short_run(LOOKAHEAD - 1, 2, 0, underran);
        progress($sformatf("runs of %0d 2-UI segments, one past the absorbed length", LOOKAHEAD));
        irq_expect = -1;
        short_run(LOOKAHEAD, 2, 1, underran);
        if (underran == 0) `BENCH_ERROR(("no channel underran in runs of %0d short segments", LOOKAHEAD))
        check_underrun_registers();
        if (underran > 0 && irq !== 1) `BENCH_ERROR(("irq low with STATUS.UNDERRUN set"))
        spi_write(REG_UNDERRUN_CHANNELS, 16'h00FF);
        spi_write(REG_STATUS, 16'h0004);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS after clearing");
        check_credits_returned();
        for (int c = 0; c < CHANNELS; c++) stall_ok[c] = 0;
        progress("runs of 14 segments of 20 to 90 UIs, every lookahead full while the others refill");
        medium_run();
        progress("odd segments handing over in UI1 to 2-UI segments, with random bits");
        handover_run();
        progress("MUTE set and cleared four times during playback on all channels");
        mute_run();
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS after runs that must not underrun");
        check_credits_returned();
    endtask

    // Pop each lookahead round all six entries while it is full. The descriptor read data that
    // refill the other channels pass its entries in the meantime and must leave them alone.
    task automatic medium_run();
        for (int c = 0; c < CHANNELS; c++) begin
            add_segment(c, 16, rand_step(), 1, 0);
            for (int i = 0; i < 14; i++) add_segment(c, rand_range(20, 90), rand_step(), 0, 0);
            add_segment(c, 64, rand_step(), 0, 1);
        end
        wait_loaded(4000);
        pulse_trigger(0.5 * core_period);
        wait_streams_done(4000);
    endtask

    // Follow an odd segment with 2-UI segments, which then start in UI1 and end in UI0. A long
    // segment after each group gives the fetch unit time to refill all eight lookaheads.
    task automatic handover_run();
        for (int c = 0; c < CHANNELS; c++) begin
            add_segment(c, 16, rand_step(), 1, 0);
            for (int g = 0; g < 8; g++) begin
                add_segment(c, 2 * rand_range(1, 3) + 1, rand_step(), 0, 0);
                add_segment(c, 2, rand_step(), 0, 0);
                add_segment(c, 2, rand_step(), 0, 0);
                add_segment(c, rand_range(60, 160), rand_step(), 0, 0);
            end
            add_segment(c, 64, rand_step(), 0, 1);
        end
        wait_loaded(4000);
        pulse_trigger(0.5 * core_period);
        wait_streams_done(6000);
    endtask

    // Mute and unmute at both word phases while all eight channels play long segments whose bits are all
    // in their buffers. The channels go on unseen, so each skips the UIs of the muted words.
    task automatic mute_run();
        for (int c = 0; c < CHANNELS; c++) begin
            int uis;
            add_segment(c, 16, rand_step(), 1, 0);
            uis = 0;
            while (uis < 5000) begin
                int unsigned length;
                length = rand_range(400, 1000);
                add_segment(c, length, rand_range(32'h0020_0000, 32'h0080_0000), 0, 0);
                uis += length;
            end
            add_segment(c, 64, rand_step(), 0, 1);
        end
        wait_loaded(6000);
        pulse_trigger(0.5 * core_period);
        wait_core(50);

        // Cover each pair of word phases for setting and clearing
        for (int i = 0; i < 4; i++) begin
            write_mute(1, i % 2);
            if (i == 0) begin
                spi_expect(REG_CONTROL, 16'h0002, "CONTROL with MUTE set");
                spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE while muted");
            end
            write_mute(0, i / 2);
            wait_core(40);
        end
        if (playing_count(8'hFF) < CHANNELS)
            `BENCH_ERROR(("bench: only %0d channels still play after the last mute", playing_count(8'hFF)))
        wait_streams_done(6000);

        report_mute_latencies();
        if (mute_latencies[1].size() != 4 || mute_latencies[0].size() != 4)
            `BENCH_ERROR(("bench: %0d mutes and %0d unmutes measured, expected 4 each", mute_latencies[1].size(), mute_latencies[0].size()))
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after the mutes");
        check_fill_empty();
    endtask

    // Trigger latency and order

    task automatic test_trigger();
        wait_restart();
        irq_expect = 0;
        progress("trigger with no armed channel");
        pulse_trigger(0.4 * core_period);
        wait_core(40);
        for (int c = 0; c < CHANNELS; c++) add_segment(c, rand_range(6, 40), rand_step(), 1, 1);
        wait_loaded(2000);
        spi_expect(REG_CHANNEL_ACTIVE, 16'h00FF, "CHANNEL_ACTIVE with every channel armed");
        wait_core(100);

        progress("armed segments over 16 trigger phases across two core cycles");
        for (int p = 0; p < 16; p++) begin
            real phase;
            if (p > 0) begin
                for (int c = 0; c < CHANNELS; c++) add_segment(c, rand_range(6, 40), rand_step(), 1, 1);
                wait_loaded(2000);
            end
            phase = (real'(p) + 0.5) * core_period / 8.0;
            if (phase >= core_period) pulse_trigger_at(core_edges + 2, phase - core_period);
            else pulse_trigger_at(core_edges + 1, phase);
            wait_streams_done(1000);
        end

        // A second armed segment follows an armed one of 8 cycles, and trigger 2 comes D cycles after trigger
        // 1. Both edges take the same path, so trigger 2 reaches the channel D cycles after trigger 1 did. The
        // first segment plays in the 8 cycles after that, and the channel arms for the second in the last of
        // them. A trigger that reaches it in that cycle leaves it waiting, so the second segment starts from
        // D = 9 on, with D - 8 idle cycles at the pins between the two.
        progress("trigger order against arming");
        for (int delay = 6; delay <= 12; delay++) begin
            int b_seg;
            bit started;
            for (int c = 0; c < CHANNELS; c++) begin
                add_segment(c, 16, 32'h0080_0000, 1, 0);
                add_segment(c, rand_range(6, 20), rand_step(), 1, 1);
            end
            b_seg = segs[0].size() - 1;
            wait_loaded(2000);
            pulse_trigger_at(core_edges + 1, (0.1 + 0.8 * real'($urandom % 100) / 100.0) * core_period);
            pulse_trigger_at(trigger_edges[trigger_edges.size() - 1] + delay, (0.1 + 0.8 * real'($urandom % 100) / 100.0) * core_period);
            wait_core(20);
            started = seg_started(0, b_seg);
            for (int c = 0; c < CHANNELS; c++) begin
                if (seg_started(c, b_seg) != (delay >= 9))
                    `BENCH_ERROR(("channel %0d: trigger %0d cycles after the one that started its armed 8-cycle segment %s the next armed segment",
                                  c, delay, seg_started(c, b_seg) ? "started" : "did not start"))
                else if (seg_started(c, b_seg) && start_gap[c] != delay - 8)
                    `BENCH_ERROR(("channel %0d: %0d idle cycles between two armed segments started %0d cycles apart, expected %0d", c, start_gap[c], delay, delay - 8))
            end
            if (started) begin
                $display("trigger %0d cycles after the first: started the second armed segment, %0d idle cycles at the pins between them", delay, start_gap[0]);
            end else begin
                $display("trigger %0d cycles after the first: the second armed segment waits for the next trigger", delay);
                pulse_trigger(0.3 * core_period);
            end
            wait_streams_done(1000);
        end
        progress("armed segment inside a burst whose first word comes late, after an end in UI1 on even channels");
        armed_wait_for_word(0);
        progress("armed segment inside a burst whose first word comes late, after an end in UI0 on even channels");
        armed_wait_for_word(1);
        check_underrun_registers();
        $display("FIGURE trigger_latency_max_cycles %0d", latency_max);
        $display("FIGURE trigger_latency_min_cycles %0d", latency_min);
        $display("%0d armed starts measured", latency_count);
        if (latency_max > 10) `BENCH_ERROR(("trigger latency %0d cycles, above 10", latency_max))
        if (latency_max - latency_min > 1) `BENCH_ERROR(("trigger latency spread %0d cycles", latency_max - latency_min))
        check_credits_returned();
    endtask

    // Every channel gets two armed segments, A and B after it in the same burst, both of 64 source bits. The
    // FPGA sends both descriptors and A's two buffer words, and B's words only 100 core cycles after a
    // second trigger, which comes while the channels wait for them. That trigger must do nothing, and the
    // third starts B. A ends in UI1 at step 1.0 with 64 UIs, or in UI0 at step 63/64 with 65 UIs.
    task automatic armed_wait_for_word(bit odd_on_even);
        int a_seg[CHANNELS];
        longint first_trigger;
        longint second_trigger;
        longint third_trigger;

        for (int c = 0; c < CHANNELS; c++) begin
            a_seg[c] = segs[c].size();
            if (odd_on_even ^ c[0]) add_segment(c, 65, 32'h00FC_0000, 1, 0);
            else add_segment(c, 64, 32'h0100_0000, 1, 0);
            add_segment(c, 64, 32'h0100_0000, 1, 1);
            if (segs[c][a_seg[c]].first_bit % 32 != 0 || segs[c][a_seg[c] + 1].first_bit != segs[c][a_seg[c]].first_bit + 64)
                `BENCH_ERROR(("bench: channel %0d's segments do not start on buffer words 0 and 2", c))
            bit_limit[c] = segs[c][a_seg[c]].first_bit + 64;
            desc_early[c] = 1;
        end
        wait_loaded(2000);

        pulse_trigger(0.3 * core_period);
        first_trigger = trigger_edges[trigger_edges.size() - 1];
        wait_edge(first_trigger + 160);

        // The read of CHANNEL_ACTIVE samples in its frame's bits 23:16, some 50 to 90 core cycles in
        fork
            pulse_trigger_at(first_trigger + 200, 0.6 * core_period);
            spi_expect(REG_CHANNEL_ACTIVE, 16'h00FF, "CHANNEL_ACTIVE while every channel waits for its armed segment's first word");
            begin
                wait_edge(first_trigger + 300);
                for (int c = 0; c < CHANNELS; c++) begin
                    if (fpga_bit[c] > segs[c][a_seg[c] + 1].first_bit)
                        `BENCH_ERROR(("bench: channel %0d was sent %0d bits of B before the second trigger", c, fpga_bit[c] - segs[c][a_seg[c] + 1].first_bit))
                    if (!seg_started(c, a_seg[c]) || cands[c][0].playing)
                        `BENCH_ERROR(("channel %0d: segment A not played and ended 100 cycles after the second trigger", c))
                    bit_limit[c] = NEVER;
                end
            end
        join
        second_trigger = trigger_edges[trigger_edges.size() - 1];

        wait_edge(first_trigger + 599);
        for (int c = 0; c < CHANNELS; c++)
            if (seg_started(c, a_seg[c] + 1))
                `BENCH_ERROR(("channel %0d: armed segment B started before the third trigger, after the one at core edge %0d that came before its first word",
                              c, second_trigger))
        pulse_trigger_at(first_trigger + 600, 0.6 * core_period);
        third_trigger = trigger_edges[trigger_edges.size() - 1];
        wait_core(20);
        for (int c = 0; c < CHANNELS; c++) begin
            if (!seg_started(c, a_seg[c] + 1))
                `BENCH_ERROR(("channel %0d: armed segment B not started by the third trigger", c))
            else if (start_trigger[c] != third_trigger || start_latency[c] != TRIGGER_LATENCY)
                `BENCH_ERROR(("channel %0d: armed segment B started %0d core cycles after the trigger at edge %0d, expected %0d after the third at %0d",
                              c, start_latency[c], start_trigger[c], TRIGGER_LATENCY, third_trigger))
        end
        wait_streams_done(1000);
        for (int c = 0; c < CHANNELS; c++) desc_early[c] = 0;
    endtask

    // Memory BIST

    task automatic test_bist();
        logic [15:0] data;
        int cycles;
        irq_expect = -1;
        progress("BIST running");
        irq_rise_edge = -1;
        spi_read(REG_BIST_RESULT, data);
        if (irq_rise_edge < 0 && data[15]) `BENCH_ERROR(("BIST_RESULT shows done (%h) before irq rose", data))
        while (irq_rise_edge < 0 && core_edges < reset_rise_edge + 30000) wait_core(1);
        if (irq_rise_edge < 0) begin
            `BENCH_ERROR(("irq did not rise in 30000 core cycles of BIST"))
            return;
        end
        cycles = int'(irq_rise_edge - reset_rise_edge);
        $display("FIGURE bist_cycles %0d", cycles);
        if (cycles >= 20000) `BENCH_ERROR(("BIST took %0d core cycles, limit 20000", cycles))
        if (cycles != BIST_CYCLES) `BENCH_ERROR(("BIST took %0d core cycles, %s runs %0d", cycles, PART, BIST_CYCLES))
        irq_expect = 1;
        spi_expect(REG_BIST_RESULT, 16'hC000, "BIST_RESULT");
        spi_expect(REG_STATUS, 16'h0008, "STATUS after BIST");
        irq_expect = -1;
        spi_write(REG_STATUS, 16'h0008);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_STATUS, 16'h0000, "STATUS after clearing BIST_DONE");
        spi_expect(REG_BIST_RESULT, 16'hC000, "BIST_RESULT after clearing STATUS");
    endtask

    // SPI register port

    task automatic test_spi();
        int read_only[$];
        int unlisted[$];
        spi_expect(REG_LINK_STATE, 16'h0002, "LINK_STATE before the restart frame");

        progress("reset values");
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL");
        spi_expect(REG_STATUS, 16'h0000, "STATUS");
        spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE");
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS");
        spi_expect(REG_CHANNEL_ACTIVE, 16'h0000, "CHANNEL_ACTIVE");
        spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT");
        for (int c = 0; c < CHANNELS; c++) spi_expect(REG_FILL + c, 16'h0000, $sformatf("FILL[%0d]", c));
        for (int c = 0; c < CHANNELS; c++) spi_expect(REG_UNDERRUN_COUNT + c, 16'h0000, $sformatf("UNDERRUN_COUNT[%0d]", c));
        fpga_state = F_WAIT;
        wait_restart();
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the restart frame");

        progress("access types");
        read_only = '{REG_ID, REG_CHANNEL_ACTIVE, REG_BIST_RESULT, REG_LINK_STATE, REG_FILL + 2, REG_UNDERRUN_COUNT + 5};
        foreach (read_only[i]) spi_write(read_only[i], 16'hFFFF);
        spi_expect(REG_ID, PART_ID, "ID after a write");
        spi_expect(REG_CHANNEL_ACTIVE, 16'h0000, "CHANNEL_ACTIVE after a write");
        spi_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT after a write");
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after a write");
        spi_expect(REG_FILL + 2, 16'h0000, "FILL[2] after a write");
        spi_expect(REG_UNDERRUN_COUNT + 5, 16'h0000, "UNDERRUN_COUNT[5] after a write");
        progress("ones written to every unlisted address, then each read");
        for (int address = 'h08; address < 'h80; address++)
            if (address < REG_FILL || address >= REG_UNDERRUN_COUNT + CHANNELS) unlisted.push_back(address);
        foreach (unlisted[i]) spi_write(unlisted[i], 16'hFFFF);
        foreach (unlisted[i]) spi_expect(unlisted[i], 16'h0000, $sformatf("unlisted address 0x%02h", unlisted[i]));
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after the writes to unlisted addresses");
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the writes to unlisted addresses");
        spi_write(REG_STATUS, 16'hFFFF);
        spi_expect(REG_STATUS, 16'h0000, "STATUS after writing ones");
        spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE after the other writes");

        progress("writes with spi_cs_n raised after the last edge, over 16 core clock phases");
        for (int p = 0; p < 16; p++) begin
            logic [15:0] value;
            value = 16'($urandom);
            if (value[3:0] == 4'hF) value[0] = 0;
            @(posedge core_clk);
            #(real'(p) * core_period / 16.0 + 0.1);
            spi_write(REG_IRQ_ENABLE, value, 1);
            spi_expect(REG_IRQ_ENABLE, {12'h000, value[3:0]}, $sformatf("IRQ_ENABLE written at phase %0d", p));
        end
        spi_write(REG_IRQ_ENABLE, 16'h000F);

        progress("STATUS.HEADER_ERROR is W1C and drives irq");
        inject_q.push_back({1'b1, 24'h5A0000});
        repeat (RESTART_GAP) inject_q.push_back({1'b0, 24'h000000});
        irq_expect = -1;
        wait_link(20);
        irq_expect = 1;
        spi_expect(REG_STATUS, 16'h0001, "STATUS after a bad header");
        spi_write(REG_STATUS, 16'h000E);
        spi_expect(REG_STATUS, 16'h0001, "STATUS after writing 1 to its other bits");
        spi_write(REG_STATUS, 16'h0000);
        spi_expect(REG_STATUS, 16'h0001, "STATUS after writing 0");
        irq_expect = -1;
        spi_write(REG_STATUS, 16'h0001);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_STATUS, 16'h0000, "STATUS after writing 1");
        spi_write(REG_IRQ_ENABLE, 16'h000E);
        inject_q.push_back({1'b1, 24'hBC0000});
        repeat (RESTART_GAP) inject_q.push_back({1'b0, 24'h000000});
        wait_link(20);
        spi_expect(REG_STATUS, 16'h0001, "STATUS after a kind 3 header");
        irq_expect = -1;
        spi_write(REG_IRQ_ENABLE, 16'h0001);
        wait_core(8);
        irq_expect = 1;
        wait_link(4);
        irq_expect = -1;
        spi_write(REG_STATUS, 16'h0001);
        wait_core(8);
        irq_expect = 0;
        spi_write(REG_IRQ_ENABLE, 16'h000F);

        progress("reads with the core datapath in reset");
        datapath_reset();
        spi_expect(REG_CONTROL, 16'h0001, "CONTROL during a datapath reset");
        spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during a datapath reset");
        spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE during a datapath reset");
        spi_expect(REG_FILL + 1, 16'h0000, "FILL[1] during a datapath reset");
        datapath_release();
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after the datapath reset");
        wait_restart();
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the datapath reset");

        progress("frames cut short");
        for (int bits = 1; bits < 32; bits += 5) begin
            spi_cut(REG_IRQ_ENABLE, 16'h0005, bits);
            spi_expect(REG_IRQ_ENABLE, 16'h000F, $sformatf("IRQ_ENABLE after a write cut after %0d bits", bits));
        end
        spi_cut(REG_CONTROL, 16'h0001, 31);
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after a CONTROL write cut after 31 bits");

        progress("frames of 64 and 40 edges under one chip select");
        spi_joined_frames();

        progress("a short playback between register accesses");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 1, 40, 80);
        wait_streams_done(3000);
        check_credits_returned();

        progress("read with core_clk stopped");
        @(negedge core_clk);
        core_stop = 1;
        ser_timing_on = 0;
        begin
            logic [15:0] data;
            spi_read(REG_ID, data, 0);
        end
        core_stop = 0;
        wait_core(8);
        ser_timing_on = 1;
        spi_expect(REG_ID, PART_ID, "ID with core_clk running again");

        progress("read with rst_n low, then a write as the first frame after it rises");
        chip_reset_assert();
        begin
            logic [15:0] data;
            spi_read(REG_ID, data, 0);
        end
        chip_reset_release();
        spi_write(REG_IRQ_ENABLE, 16'h0006);
        spi_expect(REG_IRQ_ENABLE, 16'h0006, "IRQ_ENABLE written as the first frame after reset");
        wait_restart();
    endtask

    // Frames back to back under one chip select. MISO is 0 after the 32nd edge, and the 33rd edge
    // starts the next frame. MOSI bits 8:2 of each first frame are ones, so that a count that took them
    // into the next frame's MISO bits 23:17 shows.
    task automatic check_joined(input string name, input logic [63:0] miso, input logic [63:0] expected, input int bits,
                                input logic last, input logic released);
        logic [63:0] mask;
        mask = ~64'h0 << (64 - bits);
        if ((miso & mask) !== (expected & mask))
            `BENCH_ERROR(("SPI %s: MISO %h, expected %h over %0d edges", name, miso & mask, expected & mask, bits))
        if (last !== 0)
            `BENCH_ERROR(("SPI %s: MISO %b after the last edge, expected 0", name, last))
        if (released !== 0)
            `BENCH_ERROR(("SPI %s: MISO %b after spi_cs_n rose, expected 0", name, released))
    endtask

    task automatic spi_joined_frames();
        logic [63:0] miso;
        logic last;
        logic released;
        logic [15:0] value;
        value = 16'($urandom % 15);

        spi_transfer({1'b1, 7'(REG_IRQ_ENABLE), 8'($urandom), 16'hFFF0 | value, 1'b0, 7'(REG_ID), 8'($urandom), 16'($urandom)},
                     64, 0, miso, last, released);
        check_joined("write, then read of ID", miso, {32'h0, 15'h0, 1'b1, PART_ID}, 64, last, released);
        spi_expect(REG_IRQ_ENABLE, value, "IRQ_ENABLE written by the first of two joined frames");

        spi_transfer({1'b0, 7'(REG_IRQ_ENABLE), 8'($urandom), 16'hFFFF, 1'b1, 7'(REG_IRQ_ENABLE), 8'($urandom), 16'h000F},
                     64, 0, miso, last, released);
        check_joined("read, then write", miso, {15'h0, 1'b1, value, 32'h0}, 64, last, released);
        spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE written by the second of two joined frames");

        spi_transfer({1'b0, 7'(REG_ID), 8'($urandom), 16'hFFFF, 1'b1, 7'(REG_CONTROL), 24'h000001}, 40, 0, miso, last, released);
        check_joined("read of ID, then 8 bits of a CONTROL write", miso, {15'h0, 1'b1, PART_ID, 32'h0}, 40, last, released);
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after a joined frame cut after 8 bits");
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after a joined frame cut after 8 bits");
    endtask

    // Resets in mid-frame and mid-playback

    task automatic start_long_bursts();
        for (int c = 0; c < CHANNELS; c++) begin
            add_segment(c, 3000, 32'h0080_0000, 0, 0);
            add_burst(c, 2, 300, 600);
        end
    endtask

    // Slow the FPGA down inside a data frame, two words in, until the reset has acted. The frame creeps on
    // by one word every MAX_PAUSE + 1 cycles, and the 12 words left last until the reset that a CONTROL
    // write starts some 130 link cycles later.
    task automatic wait_mid_frame();
        longint deadline;
        deadline = link_cycle + 4000;
        frame_hold = 1;
        while (!(frame_q.size() >= 12 && frame_kind == 0 && frame_sent >= 2) && link_cycle < deadline) wait_link(1);
        if (frame_q.size() < 12) `BENCH_ERROR(("bench: the FPGA is not in a long data frame"))
    endtask

    task automatic test_resets();
        exact_gap = 1;
        wait_restart();
        irq_expect = 0;

        progress("rst_n low in mid-frame and mid-playback");
        spi_write(REG_IRQ_ENABLE, 16'h0005);
        start_long_bursts();
        wait_core(600);
        wait_mid_frame();
        write_mute(1);
        chip_reset_assert();
        frame_hold = 0;
        #(30.0);
        chip_reset_release();
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL right after rst_n rises with MUTE set");
        spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE right after rst_n rises");
        wait_restart();
        progress("restart done, the FPGA plays its streams again from their first bits");
        wait_streams_done(8000);
        check_credits_returned();

        progress("datapath reset over SPI in mid-frame and mid-playback");
        spi_write(REG_IRQ_ENABLE, 16'h0005);
        start_long_bursts();
        wait_core(600);
        wait_mid_frame();
        datapath_reset();
        frame_hold = 0;
        spi_expect(REG_CONTROL, 16'h0001, "CONTROL during the datapath reset");
        spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during the datapath reset");
        for (int c = 0; c < CHANNELS; c++) spi_expect(REG_FILL + c, 16'h0000, $sformatf("FILL[%0d] during the datapath reset", c));
        datapath_release();
        spi_expect(REG_IRQ_ENABLE, 16'h0005, "IRQ_ENABLE kept through the datapath reset");
        wait_restart();
        wait_streams_done(12000);
        check_credits_returned();

        progress("spi_cs_n raised in mid-transaction during playback");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        wait_core(500);
        spi_cut(REG_IRQ_ENABLE, 16'h000A, 20);
        spi_expect(REG_IRQ_ENABLE, 16'h0005, "IRQ_ENABLE after a write cut by spi_cs_n");
        spi_cut(REG_CONTROL, 16'h0001, 24);
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after a write cut by spi_cs_n");
        wait_streams_done(8000);
        check_credits_returned();
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE at the end");

        resets_with_clocks_stopped();
        mute_through_datapath_reset();
        mute_at_datapath_release();
        capture_mode();
    endtask

    // The FPGA restarts with new streams, which play unseen while MUTE is kept
    task automatic mute_through_datapath_reset();
        progress("MUTE set in mid-playback and kept through a datapath reset");
        start_long_bursts();
        wait_core(1500);
        write_mute(1);
        datapath_reset();
        spi_expect(REG_CONTROL, 16'h0003, "CONTROL during a datapath reset with MUTE set");
        spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during a datapath reset with MUTE set");
        clear_streams();
        datapath_release();
        spi_expect(REG_CONTROL, 16'h0002, "CONTROL right after a datapath reset with MUTE set");
        wait_restart();
        progress("new streams played unseen while muted");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        play_muted(6000);
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE while muted");
        write_mute(0);
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after clearing MUTE");
        progress("playback shows again with MUTE cleared");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 1, 40, 120);
        wait_streams_done(3000);
        check_credits_returned();
        report_mute_latencies();
    endtask

    // End a datapath reset with a CONTROL write of 0x0002, which sets MUTE on the releasing edge. The read of
    // CONTROL is joined to the write under one chip select, so it starts at the first spi_sclk edge after
    // the reset ends. The pins are watched from the write on.
    task automatic release_with_mute();
        logic [63:0] miso;
        logic last;
        logic released;
        ser_timing_on = 0;
        fork
            spi_transfer({1'b1, 7'(REG_CONTROL), 8'($urandom), 16'h0002, 1'b0, 7'(REG_CONTROL), 8'($urandom), 16'($urandom)},
                         64, 0, miso, last, released);
            begin
                @(spi_frame_edge);
                note_reset_end();
                mute_take_edge = core_edges + 3;
                mute_set = 1;
                pins_watched = 1;
            end
        join
        check_joined("write of 0x0002 to CONTROL that ends a datapath reset, then a read of CONTROL", miso,
                     {32'h0, 15'h0, 1'b1, 16'h0002}, 64, last, released);
        wait_core(16);
        ser_timing_on = 1;
    endtask

    // The channels are idle until the restart frame, so no UI may show before the mute holds the pins
    task automatic mute_at_datapath_release();
        progress("datapath reset written 0x0001 in mid-playback, ended by a write of 0x0002 that sets MUTE");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        wait_core(500);
        datapath_reset();
        spi_expect(REG_CONTROL, 16'h0001, "CONTROL during a datapath reset written 0x0001");
        spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during a datapath reset written 0x0001");
        clear_streams();
        release_with_mute();
        wait_restart();
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the restart with MUTE set at the release");

        progress("new streams played unseen while muted");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 100, 300);
        play_muted(6000);
        spi_expect(REG_CONTROL, 16'h0002, "CONTROL after the muted streams");

        // Stop watching at the frame's last edge, before the unmute can reach the pins
        fork
            write_mute(0);
            begin
                @(spi_frame_edge);
                pins_watched = 0;
            end
        join
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after clearing MUTE");
        progress("playback shows again with MUTE cleared");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 1, 40, 120);
        wait_streams_done(3000);
        check_credits_returned();
    endtask

    // Each reset acts while its domain's clock is stopped
    task automatic resets_with_clocks_stopped();
        logic [63:0] miso;
        logic last;
        logic released;

        progress("rst_n low and high again with core_clk and link_clk stopped in mid-playback");
        spi_write(REG_IRQ_ENABLE, 16'h0005);
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        wait_core(500);
        stop_core_clk();
        stop_link_clk();
        chip_reset_assert();
        #(30.0);
        chip_reset_release();
        #(30.0);
        check_outputs_idle("rst_n high, clocks not yet started");
        start_clocks();
        spi_expect(REG_IRQ_ENABLE, 16'h000F, "IRQ_ENABLE as the first access after the reset");
        wait_restart();
        wait_streams_done(8000);
        check_credits_returned();
        check_fill_empty();

        progress("DATAPATH_RESET set and cleared with link_clk stopped in mid-playback");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        wait_core(500);
        stop_link_clk();
        datapath_reset();
        if (credit_valid !== 0 || credit_channel !== 0 || credit_kind !== 0)
            `BENCH_ERROR(("credit port %b/%0d/%b in a datapath reset with link_clk stopped, expected 0", credit_valid, credit_channel, credit_kind))
        datapath_release();
        wait_core(40);
        if (credit_valid !== 0 || credit_channel !== 0 || credit_kind !== 0 || ser_valid !== 0)
            `BENCH_ERROR(("credit port %b/%0d/%b ser_valid %b after the datapath reset with link_clk still stopped, expected 0",
                          credit_valid, credit_channel, credit_kind, ser_valid))
        spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE with link_clk still stopped");
        start_clocks();
        wait_restart();
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the restart");
        wait_streams_done(8000);
        check_credits_returned();

        // Bit 14 of ID is 1, and MISO carries it after the 17th edge of a read
        progress("spi_cs_n raised with spi_sclk stopped while MISO is high");
        spi_transfer({1'b0, 7'(REG_ID), 24'h0, 32'h0}, 17, 0, miso, last, released);
        if (last !== 1) `BENCH_ERROR(("MISO %b after 17 edges of a read of ID, expected its bit 14", last))
        if (released !== 0) `BENCH_ERROR(("MISO %b after spi_cs_n rose with spi_sclk stopped, expected 0", released))
        spi_expect(REG_ID, PART_ID, "ID as the first frame after the one cut short");
    endtask

    // Scan capture

    // Channels 0 to 3 show the scan outputs, so a hidden channel's words come back only when read
    task automatic check_capture_credits(string when);
        wait_link(300);
        for (int c = 0; c < CHANNELS; c++) begin
            int expected;
            expected = pins_hidden[c] ? BUFFER_WORDS - int'(words_sent[c]) + int'(words_credited[c]) : BUFFER_WORDS - int'(words_sent[c] % 8);
            if (desc_credit[c] != 32 || data_credit[c] != expected)
                `BENCH_ERROR(("%s: channel %0d credit %0d words %0d slots, expected %0d words 32 slots", when, c, data_credit[c], desc_credit[c], expected))
        end
    endtask

    // The SPI frame logic takes a frame every 32 core cycles whatever spi_cs_n does. With spi_mosi low
    // each is a read of ID, whose answer spi_miso shows changing after each rising edge.
    task automatic check_capture_miso();
        logic [31:0] answer;
        bit seen[96];
        bit found;
        progress("spi_miso with spi_mosi low: a read of ID every 32 core cycles");
        answer = {15'h0, 1'b1, PART_ID};
        for (int i = 0; i < 96; i++) begin
            @(negedge core_clk);
            seen[i] = spi_miso;
        end
        found = 0;
        for (int offset = 0; offset < 32 && !found; offset++) begin
            found = 1;
            for (int i = 0; i < 64; i++) if (seen[offset + i] != answer[31 - i % 32]) found = 0;
        end
        if (!found) `BENCH_ERROR(("spi_miso in capture does not repeat the answer %h to a read of ID every 32 core cycles", answer))
    endtask

    // Test mode opens the lookahead clock gates, and every lookahead register then takes each
    // descriptor read from the table, so the channels that play share one descriptor
    function automatic void add_shared_segment(int first, int last);
        int unsigned length;
        int unsigned step;
        length = rand_range(200, 400);
        step = rand_range(32'h0080_0000, 32'h0100_0000);
        for (int c = first; c <= last; c++) add_segment(c, length, step, 0, 1);
    endfunction

    task automatic capture_mode();
        progress("capture mode from rst_n: test_mode high, test_se low");
        chip_reset_assert();
        test_mode = 1;
        test_se = 0;
        link_on_core = 1;
        pins_hidden = 8'h0F;
        clear_streams();
        #(40.0);
        chip_reset_release();
        wait_restart();

        progress("channels 4 to 7 play on core_clk; channel 0 keeps 16 words without a descriptor");
        add_segment(0, 512, 32'h0100_0000, 0, 1);
        desc_limit[0] = 0;
        add_shared_segment(4, 7);
        wait_streams_done(6000);
        check_capture_credits("capture playback");
        if (words_sent[0] != 16) `BENCH_ERROR(("bench: channel 0 was sent %0d words, expected 16", words_sent[0]))
        check_capture_miso();

        progress("rst_n low and high again with core_clk stopped in capture");
        stop_core_clk();
        chip_reset_assert();
        clear_streams();
        #(30.0);
        chip_reset_release();
        #(30.0);
        check_outputs_idle("capture, rst_n high, core_clk not yet started");
        start_clocks();
        wait_restart();

        // Channel 0 must wait for its first word, which never comes. It can only be seen through
        // ser_valid and its credits.
        progress("channel 0 gets its descriptor but no data; channels 4 to 7 play after it");
        add_segment(0, 1000, 32'h0100_0000, 0, 1);
        bit_limit[0] = 0;
        desc_early[0] = 1;
        wait_link(300);
        if (fpga_desc[0] != 1) `BENCH_ERROR(("bench: channel 0's descriptor was not sent"))
        add_shared_segment(4, 7);
        wait_streams_done(6000);
        check_capture_credits("capture after the reset");

        capture_armed_overwrite();
    endtask

    // The follow-on descriptor read for channel 5 also lands in channel 4's armed head, which must
    // still wait for the trigger. Both carry the same length and step, so the armed segment's UIs
    // are the same whichever descriptor it plays.
    task automatic capture_armed_overwrite();
        int unsigned length;
        int unsigned step;
        int armed;
        int follow;
        longint deadline;

        progress("channel 4 armed, then a follow-on descriptor for channel 5 read into every lookahead");
        length = rand_range(200, 400);
        step = rand_range(32'h0080_0000, 32'h0100_0000);
        add_segment(4, length, step, 1, 1);
        armed = segs[4].size() - 1;
        deadline = link_cycle + 2000;
        while (!all_sent(4) && link_cycle < deadline) wait_link(4);
        wait_link(100);
        if (!all_sent(4)) `BENCH_ERROR(("bench: channel 4's armed segment was not sent"))

        // Play channel 5 while channel 4 holds its head
        add_segment(5, length, step, 0, 1);
        follow = segs[5].size() - 1;
        deadline = core_edges + 4000;
        while (!seg_started(5, follow) && core_edges < deadline) wait_core(4);
        if (!seg_started(5, follow)) `BENCH_ERROR(("bench: channel 5's follow-on segment did not start"))
        wait_core(400);
        if (seg_started(4, armed))
            `BENCH_ERROR(("channel 4 started its armed segment without a trigger once channel 5's follow-on descriptor was read"))

        // Start channel 4 with the trigger
        pulse_trigger(0.3 * core_period);
        wait_streams_done(6000);
        if (!seg_started(4, armed)) `BENCH_ERROR(("channel 4 did not start its armed segment on the trigger"))
        check_capture_credits("capture after the armed segment");
    endtask

    // Corrupted headers

    task automatic test_header();
        logic [23:0] bad[4];
        bad[0] = header_word(0, 1, 0, 48) ^ 24'h300000;
        bad[1] = header_word(0, 1, 0, 48) | 24'h0C0000;
        bad[2] = header_word(0, 1, 1, 385);
        bad[3] = header_word(0, 1, 0, 511);
        pause_percent = 5;
        wait_restart();
        irq_expect = 0;
        for (int c = 0; c < 6; c++) add_burst(c, 2, 100, 300);
        for (int e = 0; e < 4; e++) begin
            progress($sformatf("bad header %h", bad[e]));
            add_burst(7, 1, 40, 80);
            desc_limit[7] = segs[7].size() - 1;
            wait_loaded(3000);
            fpga_hold = 1;
            wait_link(1);
            while (frame_q.size() > 0) wait_link(1);
            inject_q.push_back({1'b1, bad[e]});
            for (int w = 0; w < 16; w++) inject_q.push_back({1'b1, 24'($urandom)});
            // Words that would be taken if the receiver were not dropping, after idle runs no longer than a pause
            inject_q.push_back({1'b0, 24'h0});
            inject_q.push_back({1'b1, header_word(0, 5, 1, 48)});
            inject_q.push_back({1'b1, 24'hFFFFFF});
            inject_q.push_back({1'b1, 24'hFFFFFF});
            repeat (MAX_PAUSE) inject_q.push_back({1'b0, 24'h0});
            inject_q.push_back({1'b1, header_word(1, 6, 0, 0)});
            inject_q.push_back({1'b1, 24'hFFFFFF});
            inject_q.push_back({1'b1, 24'hFFFFFF});
            inject_q.push_back({1'b1, 24'h00FFFF});
            repeat (8) inject_q.push_back({1'b0, 24'h0});
            inject_q.push_back({1'b1, header_word(2, 0, 0, 0)});
            repeat (RESTART_GAP) inject_q.push_back({1'b0, 24'h0});
            desc_limit[7] = 1 << 30;
            slot_pointer = 7;
            fpga_hold = 0;
            irq_expect = -1;
            while (inject_q.size() > 0) wait_link(1);
            wait_link(3);
            if (last_header_channel != 7 || last_header_kind != 1 || last_header_cycle != inject_done_cycle + 1)
                `BENCH_ERROR(("bench: the frame after the gap was not channel 7's descriptor"))
            wait_link(30);
            irq_expect = 1;
            spi_expect(REG_STATUS, 16'h0001, "STATUS after the bad header");
            irq_expect = -1;
            spi_write(REG_STATUS, 16'h0001);
            wait_core(8);
            irq_expect = 0;
            wait_streams_done(4000);
        end
        progress("a restart frame while the chip is not waiting for one");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 100, 300);
        wait_core(300);
        fpga_hold = 1;
        wait_link(1);
        while (frame_q.size() > 0) wait_link(1);
        repeat (RESTART_GAP) inject_q.push_back({1'b0, 24'h0});
        inject_q.push_back({1'b1, header_word(2, int'($urandom % 8), 1'($urandom), int'($urandom % 512))});
        fpga_hold = 0;
        wait_streams_done(4000);
        check_credits_returned();
        check_fill_empty();
        spi_expect(REG_STATUS, 16'h0000, "STATUS after the restart frame");

        // Frames past the credit, outside the FPGA's own count
        progress("descriptors past the 32 slots of channel 6, behind an armed segment");
        fpga_hold = 1;
        wait_link(1);
        while (frame_q.size() > 0) wait_link(1);
        for (int i = 0; i < 48; i++) begin
            logic [63:0] d;
            d = {13'h0, 1'b1, 1'b1, 24'd16, 25'h080_0000};
            inject_q.push_back({1'b1, header_word(1, 6, 0, 0)});
            inject_q.push_back({1'b1, d[23:0]});
            inject_q.push_back({1'b1, d[47:24]});
            inject_q.push_back({1'b1, 8'h00, d[63:48]});
        end
        extra_descs[6] = 48;
        irq_expect = -1;
        while (inject_q.size() > 0) wait_link(1);
        wait_link(40);
        irq_expect = 1;
        spi_expect(REG_STATUS, 16'h0002, "STATUS after descriptors without credit");
        irq_expect = -1;
        spi_write(REG_STATUS, 16'h0002);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_STATUS, 16'h0000, "STATUS after clearing OVERFLOW");
        progress($sformatf("data past the %0d words of channel 5, which has no descriptor", BUFFER_WORDS));
        for (int f = 0; f < BUFFER_WORDS / 12 + 2; f++) begin
            inject_q.push_back({1'b1, header_word(0, 5, 0, 384)});
            repeat (16) inject_q.push_back({1'b1, 24'($urandom)});
        end
        extra_words[5] = (BUFFER_WORDS / 12 + 2) * 12;
        irq_expect = -1;
        while (inject_q.size() > 0) wait_link(1);
        wait_link(40);
        irq_expect = 1;
        spi_expect(REG_STATUS, 16'h0002, "STATUS after data without credit");
        spi_expect(REG_FILL + 5, 16'(BUFFER_WORDS), "FILL[5] with its buffer overflowed");
        irq_expect = -1;
        spi_write(REG_STATUS, 16'h0002);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_STATUS, 16'h0000, "STATUS after clearing OVERFLOW");
        progress("datapath reset, then the FPGA plays its streams again");
        datapath_reset();
        datapath_release();
        fpga_hold = 0;
        wait_restart();
        wait_streams_done(8000);
        check_credits_returned();
        check_fill_empty();
    endtask

    // A late reaction to the restart marker

    task automatic test_restart_late();
        logic [23:0] stale[$];
        wait_restart();
        irq_expect = 0;
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        wait_core(800);
        progress("datapath reset; the FPGA ignores the restart markers for a while");
        late_markers = 1000;
        datapath_reset(1);
        datapath_release();
        fpga_hold = 1;
        while (frame_q.size() > 0) wait_link(1);
        progress($sformatf("an old data frame right after a %0d-cycle idle gap", RESTART_GAP));
        repeat (RESTART_GAP) inject_q.push_back({1'b0, 24'h0});
        inject_q.push_back({1'b1, header_word(0, 2, 1, 384)});
        repeat (16) inject_q.push_back({1'b1, 24'hFFFFFF});
        while (inject_q.size() > 0) wait_link(1);
        wait_link(20);
        spi_expect(REG_FILL + 2, 16'h0000, "FILL[2] after the old frame");
        spi_expect(REG_LINK_STATE, 16'h0002, "LINK_STATE after the old frame");
        progress("the FPGA now restarts");
        late_markers = 0;
        fpga_hold = 0;
        wait_restart();
        wait_streams_done(8000);
        check_credits_returned();
        check_fill_empty();
    endtask

    // An FPGA that answers the restart marker 40 link cycles late, after two more markers

    task automatic check_slow_restarts(int expected);
        if (restarts != expected)
            `BENCH_ERROR(("the FPGA restarted %0d times after %0d resets, expected once per reset", restarts, resets_seen))
        if (markers_absorbed < 2 * expected)
            `BENCH_ERROR(("%0d markers came while a restart was in progress, expected at least 2 for each of %0d restarts", markers_absorbed, expected))
    endtask

    task automatic test_restart_slow();
        answer_cycles = 40;
        progress("first restart after rst_n, answered 40 link cycles after the marker");
        wait_restart();
        check_slow_restarts(1);
        irq_expect = 0;
        progress("datapath reset in mid-frame; the FPGA sends its old streams until it answers");
        start_long_bursts();
        wait_core(600);
        wait_mid_frame();
        datapath_reset();
        frame_hold = 0;
        datapath_release();
        wait_restart();
        check_slow_restarts(2);
        $display("%0d words of the old streams sent between the marker and the restart frame", old_words);
        if (old_words == 0) `BENCH_ERROR(("bench: the FPGA sent nothing between the marker and its restart frame"))
        progress("streams again from their first bits");
        wait_streams_done(12000);
        check_credits_returned();
        check_fill_empty();

        progress("rst_n in mid-playback");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        wait_core(500);
        chip_reset_assert();
        #(30.0);
        chip_reset_release();
        wait_restart();
        check_slow_restarts(3);
        wait_streams_done(8000);
        check_credits_returned();
        check_fill_empty();

        stale_frame_across_release(0, 150);
        check_slow_restarts(4);
        stale_frame_across_release(1, 40 + int'($urandom % 41));
        check_slow_restarts(5);
        $display("%0d restarts, %0d markers taken as part of a restart in progress", restarts, markers_absorbed);
    endtask

    // The FPGA has not answered a marker yet and is two payload words into a 384-bit data frame for channel
    // 3 when a datapath reset ends. It pauses the frame across the release and goes on after the first
    // marker with a word of a restart header's pattern, a data header's for channel 0 and that frame's 288
    // bits. With early set the frame goes on before the first marker instead, with its second payload word,
    // and the longest pause then comes before those words. The FPGA answers the marker after the given
    // number of link cycles and restarts with nothing for channel 0 at first.
    task automatic stale_frame_across_release(bit early, int answer);
        logic [24:0] words[$];
        longint start_cycle;
        longint marker_expected;
        longint pause_start;
        int pause;

        if (early) progress($sformatf("old frame for channel 3 paused across a datapath reset's release, going on before the first marker; answer %0d link cycles after it", answer));
        else progress($sformatf("old frame for channel 3 paused across a datapath reset's release, going on after the first marker; answer %0d link cycles after it", answer));
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 200, 400);
        wait_core(500);
        fpga_hold = 1;
        while (frame_q.size() > 0) wait_link(1);
        datapath_reset();
        clear_streams();
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 100, 300);
        bit_limit[0] = 0;
        desc_limit[0] = 0;
        answer_cycles = answer;
        if (marker_lag < 0) `BENCH_ERROR(("bench: no marker seen after an earlier datapath release"))

        // The write's 32nd edge falls 1261 ns after this link edge, in link cycle start_cycle + 126, and
        // entry i of the queue is sampled at link edge start_cycle + 2 + i
        wait_link(1);
        #1.0;
        start_cycle = link_cycle;
        marker_expected = start_cycle + 126 + marker_lag;
        pause = early ? 4 + int'($urandom % 5) : 5 + int'($urandom % 4);
        pause_start = early ? marker_expected - 2 - pause : marker_expected + 3 - pause;
        repeat (int'(pause_start - (early ? 2 : 3) - start_cycle - 2)) words.push_back({1'b0, 24'h0});
        words.push_back({1'b1, 24'hA18180});
        repeat (early ? 1 : 2) words.push_back({1'b1, 24'($urandom)});
        repeat (pause) words.push_back({1'b0, 24'h0});
        if (early) begin
            words.push_back({1'b1, 24'($urandom)});
            repeat (MAX_PAUSE) words.push_back({1'b0, 24'h0});
        end
        words.push_back({1'b1, 24'hA80000});
        words.push_back({1'b1, 24'hA00120});
        repeat (12) words.push_back({1'b1, 24'hFFFFFF});
        foreach (words[i]) inject_q.push_back(words[i]);
        datapath_release();
        while (inject_q.size() > 0) wait_link(1);
        $display("first marker at link cycle %0d, %0d after the write's last edge; the frame paused %0d cycles, from cycle %0d to %0d",
                 first_marker_cycle, first_marker_cycle - release_cycle, pause, pause_start, pause_start + pause - 1);
        if (early && pause_start + pause >= first_marker_cycle)
            `BENCH_ERROR(("bench: the old frame went on at link cycle %0d, not before the first marker at %0d", pause_start + pause, first_marker_cycle))
        if (!early && (pause_start >= first_marker_cycle || pause_start + pause <= first_marker_cycle))
            `BENCH_ERROR(("bench: the pause from link cycle %0d to %0d does not hold the first marker at %0d", pause_start, pause_start + pause - 1, first_marker_cycle))
        fpga_hold = 0;
        if (!early) spi_expect(REG_LINK_STATE, 16'h0002, "LINK_STATE after the old frame, before the FPGA answers");

        wait_restart();
        progress("restart done; channel 0 gets nothing at first");
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the restart frame");
        wait_link(100);
        spi_expect(REG_FILL + 0, 16'h0000, "FILL[0] before the FPGA sends channel 0 anything");
        if (fpga_bit[0] != 0 || fpga_desc[0] != 0) `BENCH_ERROR(("bench: channel 0 was sent frames before its FILL was read"))
        progress("channel 0's new stream from its first bit");
        bit_limit[0] = NEVER;
        desc_limit[0] = 1 << 30;
        wait_streams_done(6000);
        check_credits_returned();
        check_fill_empty();
    endtask

    // Underrun from late data and a late descriptor

    // First UI k of a segment whose source bit is at or past bit
    function automatic int first_ui_from(int unsigned step, longint bit_index);
        int k;
        k = 0;
        while (((longint'(k) * step) >> 24) < bit_index) k++;
        return k;
    endfunction

    task automatic test_underrun();
        int expect_k[4];
        int first[4];
        wait_restart();
        full_rate_burst();
        irq_expect = -1;
        for (int c = 0; c < 4; c++) stall_ok[c] = 1;
        all_ones = 1;
        // Channels 0 and 3: only two words of the burst come first
        first[0] = segs[0].size();
        add_segment(0, 600, 32'h0080_0000, 0, 1);
        bit_limit[0] = segs[0][first[0]].first_bit + 64;
        desc_early[0] = 1;
        expect_k[0] = first_ui_from(32'h0080_0000, 64);
        first[3] = segs[3].size();
        add_segment(3, 300, 32'h0099_9999, 0, 1);
        bit_limit[3] = segs[3][first[3]].first_bit + 64;
        desc_early[3] = 1;
        expect_k[3] = first_ui_from(32'h0099_9999, 64);
        // Channels 1 and 2: the second descriptor comes late, after an odd and an even length
        first[1] = segs[1].size();
        add_segment(1, 101, rand_range(32'h0040_0000, 32'h00F0_0000), 0, 0);
        add_segment(1, 80, rand_range(32'h0040_0000, 32'h00F0_0000), 0, 1);
        desc_limit[1] = first[1] + 1;
        first[2] = segs[2].size();
        add_segment(2, 100, rand_range(32'h0040_0000, 32'h00F0_0000), 0, 0);
        add_segment(2, 80, rand_range(32'h0040_0000, 32'h00F0_0000), 0, 1);
        desc_limit[2] = first[2] + 1;
        all_ones = 0;
        for (int c = 4; c < CHANNELS; c++) add_burst(c, 2, 100, 400);
        for (int c = 0; c < 4; c++) begin
            for (int b = 0; b < 64; b++) begin
                longint index;
                index = segs[c][first[c]].first_bit + 32 + b;
                if (c == 1 || c == 2) index = segs[c][first[c] + 1].first_bit - 32 + b;
                if (b % 3 == 0 && index < flush_at[c][flush_at[c].size() - 1] - 1 && index != segs[c][first[c]].first_bit) source_bits[c][index] = 0;
            end
        end
        progress("channels 0 and 3 wait for data, 1 and 2 for a descriptor");
        wait_core(1500);
        for (int c = 0; c < 4; c++) if (cands[c][0].stalls == 0) `BENCH_ERROR(("channel %0d shows no underrun while its frames are held back", c))
        spi_expect(REG_CHANNEL_ACTIVE, 16'h000F, "CHANNEL_ACTIVE during the underrun", 16'h000F);
        progress("releasing the held frames");
        for (int c = 0; c < 4; c++) begin
            bit_limit[c] = NEVER;
            desc_limit[c] = 1 << 30;
        end
        wait_streams_done(6000);
        for (int c = 0; c < 4; c++) begin
            $display("channel %0d: %0d underrun cycles, first at segment %0d UI %0d of the burst", c, stalls_of(c),
                     cands[c][0].first_stall_seg - first[c], cands[c][0].first_stall_k);
            if (c == 0 || c == 3) begin
                if (cands[c][0].first_stall_seg != first[c] || cands[c][0].first_stall_k != expect_k[c] - expect_k[c] % 2)
                    `BENCH_ERROR(("channel %0d: first underrun at segment %0d UI %0d, expected UI %0d where bit 64 is due", c,
                                  cands[c][0].first_stall_seg - first[c], cands[c][0].first_stall_k, expect_k[c] - expect_k[c] % 2))
            end else begin
                int last_k;
                last_k = int'(segs[c][first[c]].length) - 1;
                if (cands[c][0].first_stall_seg != first[c] || cands[c][0].first_stall_k != last_k - last_k % 2)
                    `BENCH_ERROR(("channel %0d: first underrun at segment %0d UI %0d, expected in the cycle of UI %0d, the last of segment 0", c,
                                  cands[c][0].first_stall_seg - first[c], cands[c][0].first_stall_k, last_k))
            end
        end
        if (irq !== 1) `BENCH_ERROR(("irq low after underrun"))
        check_underrun_registers();
        spi_write(REG_UNDERRUN_CHANNELS, 16'h0001);
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h000E, "UNDERRUN_CHANNELS after clearing bit 0");
        spi_write(REG_UNDERRUN_CHANNELS, 16'h000E);
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS after clearing");
        spi_expect(REG_UNDERRUN_COUNT + 0, 16'(2 * stalls_of(0)), "UNDERRUN_COUNT[0] after clearing UNDERRUN_CHANNELS");
        spi_write(REG_STATUS, 16'h0004);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_STATUS, 16'h0000, "STATUS after clearing UNDERRUN");
        check_credits_returned();
        mute_over_underrun();
        saturate_underrun_counts();
    endtask

    // Full-rate burst

    // A segment at step 1.0 far too long to end in the run, of which the FPGA sends the given bits. Every
    // second bit is 1, so a cycle of 00 at the pins can only be an underrun. The bits past those sent
    // exist too, so the pins can't match them after the stream has run out.
    function automatic void add_open_segment(int c, int bits);
        segment_t seg;
        seg.length = 24'hFF_FFFF;
        seg.step = 32'h0100_0000;
        seg.trig = 1;
        seg.last = 0;
        seg.first_bit = source_bits[c].size();
        for (int i = 0; i < bits + 64; i++) source_bits[c].push_back(i % 2 == 0 ? 1'b1 : 1'($urandom));
        segs[c].push_back(seg);
        bit_limit[c] = seg.first_bit + bits;
    endfunction

    // Every channel starts such a segment on one trigger from a buffer filled to its credits. The FPGA then
    // sends data frames of 16 words at one link word every second link cycle, less than half of what the
    // channels play, so every buffer drains and the channels underrun one after another.
    task automatic full_rate_burst();
        logic [15:0] fill_words;
        longint deadline;
        longint fewest;
        int first_channel;
        bit done;

        progress("every buffer filled to its credits behind an armed segment at step 1.0");
        irq_expect = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            add_open_segment(c, 3 * BUFFER_BITS);
            stall_ok[c] = 1;
        end
        deadline = link_cycle + 12 * BUFFER_WORDS + 2000;
        done = 0;
        while (!done && link_cycle < deadline) begin
            wait_link(4);
            done = frame_q.size() == 0;
            for (int c = 0; c < CHANNELS; c++) if (data_credit[c] != 0 || fpga_desc[c] != 1) done = 0;
        end
        wait_link(50);
        for (int c = 0; c < CHANNELS; c++) begin
            if (data_credit[c] != 0 || words_sent[c] != BUFFER_WORDS)
                `BENCH_ERROR(("bench: channel %0d was sent %0d words and has %0d words of credit, expected its %0d words sent", c, words_sent[c], data_credit[c], BUFFER_WORDS))
            spi_read(REG_FILL + c, fill_words);
            if (c == 0) $display("channel 0 holds %0d words with %0d sent and its segment armed", fill_words, words_sent[0]);
            if (int'(fill_words) > BUFFER_WORDS || int'(fill_words) + 4 < BUFFER_WORDS)
                `BENCH_ERROR(("FILL[%0d] reads %0d with %0d words sent to an armed channel, expected %0d to %0d", c, fill_words, words_sent[c], BUFFER_WORDS - 4, BUFFER_WORDS))
        end
        spi_expect(REG_STATUS, 16'h0000, "STATUS with every buffer full");

        progress("trigger; the FPGA sends 16-word frames at one link word every second link cycle");
        min_frame_bits = 384;
        half_rate = 1;
        paced_cycles = 0;
        paced_words = 0;
        irq_expect = -1;
        pulse_trigger(0.5 * core_period);
        deadline = core_edges + 4 * BUFFER_BITS;
        done = 0;
        while (!done && core_edges < deadline) begin
            wait_core(16);
            done = 1;
            for (int c = 0; c < CHANNELS; c++) if (!lost[c] && cands[c][0].first_stall_seg < 0) done = 0;
        end
        $display("link words sent in %0d of %0d paced link cycles", paced_words, paced_cycles);
        if (2 * paced_words > paced_cycles + 1)
            `BENCH_ERROR(("bench: %0d link words in %0d cycles, more than one every second cycle", paced_words, paced_cycles))

        // Each first underrun must come for want of a word that the FPGA had only just sent, or not yet
        fewest = NEVER;
        first_channel = -1;
        for (int c = 0; c < CHANNELS; c++) begin
            cand_t x;
            longint sent;
            x = cands[c][0];
            if (lost[c]) continue;
            if (x.first_stall_seg < 0) begin
                `BENCH_ERROR(("channel %0d did not underrun in %0d core cycles of the burst", c, 4 * BUFFER_BITS))
                continue;
            end
            x.seg = x.first_stall_seg;
            x.k = x.first_stall_k;
            sent = cycle_sent_edge(c, x);
            $display("channel %0d: first underrun at core cycle %0d, %0d UIs after its start at cycle %0d, %0d words sent",
                     c, x.first_stall_cycle, x.first_stall_k, start_edge[c], words_sent[c]);
            if (x.first_stall_k < BUFFER_BITS)
                `BENCH_ERROR(("channel %0d underran after %0d UIs, before it had played the %0d bits of its full buffer", c, x.first_stall_k, BUFFER_BITS))
            if (sent + STALL_WINDOW <= x.first_stall_cycle)
                `BENCH_ERROR(("channel %0d underran at core cycle %0d in UI %0d, whose word was sent at cycle %0d", c, x.first_stall_cycle, x.first_stall_k, sent))
            if (fpga_bit[c] >= bit_limit[c])
                `BENCH_ERROR(("bench: channel %0d underran after the FPGA had sent its whole stream", c))
            if (x.first_stall_k < fewest) begin
                fewest = x.first_stall_k;
                first_channel = c;
            end
        end
        if (first_channel >= 0) begin
            $display("channel %0d underran first, %0d UIs after the trigger started it", first_channel, fewest);
            $display("FIGURE full_rate_burst_uis %0d", fewest);
        end
        irq_expect = 1;
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h00FF, "UNDERRUN_CHANNELS after the burst");

        progress("rst_n ends the burst");
        chip_reset_assert();
        half_rate = 0;
        min_frame_bits = 0;
        for (int c = 0; c < CHANNELS; c++) stall_ok[c] = 0;
        clear_streams();
        #(30.0);
        chip_reset_release();
        wait_restart();
    endtask

    // Mute over an underrun

    localparam int STARVED_CHANNEL = 0;

    // Every channel plays about 8,000 UIs from one trigger, all bits buffered but the starved channel's
    // from bit 800 on. MUTE is set before that channel runs out, and its frames are released while muted.
    // The checker then follows both the stalled and the playing case of each muted cycle that could stall,
    // and the pins after the unmute tell which one the channel took.
    task automatic mute_over_underrun();
        int lead;
        int stall_k;
        int unsigned step;
        longint stall_edge;
        int stalls_before[CHANNELS];
        logic [15:0] count_first;
        logic [15:0] count_second;
        longint first_read;
        longint second_read;
        int rise;

        progress($sformatf("MUTE set during playback, then channel %0d runs out of data while muted", STARVED_CHANNEL));
        step = 32'h0080_0000;
        for (int c = 0; c < CHANNELS; c++) begin
            stall_ok[c] = c == STARVED_CHANNEL;
            stalls_before[c] = stalls_of(c);
            cands[c][0].first_stall_seg = -1;
            add_segment(c, 16, rand_step(), 1, 0);
            if (c == STARVED_CHANNEL) begin
                lead = segs[c].size() - 1;
                add_segment(c, 8000, step, 0, 0);
            end else begin
                int uis;
                uis = 0;
                while (uis < 8000) begin
                    int unsigned length;
                    length = rand_range(400, 1000);
                    add_segment(c, length, rand_range(32'h0020_0000, 32'h0080_0000), 0, 0);
                    uis += length;
                end
            end
            add_segment(c, 64, rand_step(), 0, 1);
        end
        bit_limit[STARVED_CHANNEL] = segs[STARVED_CHANNEL][lead].first_bit + 800;
        desc_early[STARVED_CHANNEL] = 1;
        stall_k = first_ui_from(step, bit_limit[STARVED_CHANNEL] - segs[STARVED_CHANNEL][lead + 1].first_bit);
        wait_loaded(6000);
        pulse_trigger(0.5 * core_period);
        wait_core(50);
        write_mute(1);
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS muted before the underrun");

        // The lead-in has an even length, so UI k of the long segment plays in cycle (16 + k) / 2
        stall_edge = start_edge[STARVED_CHANNEL] + (16 + stall_k) / 2;
        $display("channel %0d started at core cycle %0d, out of data from cycle %0d (UI %0d of its long segment)",
                 STARVED_CHANNEL, start_edge[STARVED_CHANNEL], stall_edge, stall_k);
        if (core_edges + 20 > stall_edge)
            `BENCH_ERROR(("bench: channel %0d runs out of data at core cycle %0d, before the mute was checked", STARVED_CHANNEL, stall_edge))

        progress("underrun recorded while muted");
        wait_edge(stall_edge - 20);
        irq_expect = -1;
        wait_edge(stall_edge + 60);
        irq_expect = 1;
        spi_expect(REG_STATUS, 16'h0004, "STATUS muted in an underrun");
        spi_expect(REG_UNDERRUN_CHANNELS, 16'(1 << STARVED_CHANNEL), "UNDERRUN_CHANNELS muted in an underrun");
        spi_expect(REG_CHANNEL_ACTIVE, 16'h00FF, "CHANNEL_ACTIVE muted in an underrun");
        spi_read(REG_UNDERRUN_COUNT + STARVED_CHANNEL, count_first);
        first_read = core_edges;
        wait_core(300);
        spi_read(REG_UNDERRUN_COUNT + STARVED_CHANNEL, count_second);
        second_read = core_edges;
        rise = int'(count_second) - int'(count_first);
        $display("UNDERRUN_COUNT[%0d] muted: %0d, then %0d after %0d more core cycles", STARVED_CHANNEL, count_first, count_second, second_read - first_read);
        if (int'(count_first) <= 2 * stalls_before[STARVED_CHANNEL])
            `BENCH_ERROR(("UNDERRUN_COUNT[%0d] reads %0d muted in an underrun, %0d before it", STARVED_CHANNEL, count_first, 2 * stalls_before[STARVED_CHANNEL]))
        if (rise < 2 * int'(second_read - first_read) - 8 || rise > 2 * int'(second_read - first_read) + 8)
            `BENCH_ERROR(("UNDERRUN_COUNT[%0d] rose by %0d in %0d core cycles of underrun while muted", STARVED_CHANNEL, rise, second_read - first_read))

        // Take underruns as errors again once every word has long been sent
        progress("frames released while muted, then MUTE cleared");
        bit_limit[STARVED_CHANNEL] = NEVER;
        wait_core(300);
        if (!all_sent(STARVED_CHANNEL)) `BENCH_ERROR(("bench: channel %0d's frames not all sent 300 core cycles after their release", STARVED_CHANNEL))
        stall_ok[STARVED_CHANNEL] = 0;
        write_mute(0);
        wait_core(40);
        if (playing_count(8'hFF) < CHANNELS)
            `BENCH_ERROR(("only %0d channels found playing at the pins after the unmute", playing_count(8'hFF)))
        wait_streams_done(6000);

        $display("channel %0d: %0d underrun cycles while muted, from segment %0d UI %0d of the burst", STARVED_CHANNEL,
                 stalls_of(STARVED_CHANNEL) - stalls_before[STARVED_CHANNEL], cands[STARVED_CHANNEL][0].first_stall_seg - lead,
                 cands[STARVED_CHANNEL][0].first_stall_k);
        if (cands[STARVED_CHANNEL][0].first_stall_seg != lead + 1 || cands[STARVED_CHANNEL][0].first_stall_k != stall_k - stall_k % 2)
            `BENCH_ERROR(("channel %0d: first underrun at segment %0d UI %0d of the burst, expected segment 1 UI %0d where bit 800 is due", STARVED_CHANNEL,
                          cands[STARVED_CHANNEL][0].first_stall_seg - lead, cands[STARVED_CHANNEL][0].first_stall_k, stall_k - stall_k % 2))
        for (int c = 0; c < CHANNELS; c++)
            spi_expect(REG_UNDERRUN_COUNT + c, 16'(2 * stalls_of(c)), $sformatf("UNDERRUN_COUNT[%0d] after the muted underrun", c));
        spi_expect(REG_UNDERRUN_CHANNELS, 16'(1 << STARVED_CHANNEL), "UNDERRUN_CHANNELS after the muted underrun");
        spi_expect(REG_STATUS, 16'h0004, "STATUS after the muted underrun");
        spi_write(REG_UNDERRUN_CHANNELS, 16'h00FF);
        irq_expect = -1;
        spi_write(REG_STATUS, 16'h0004);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_STATUS, 16'h0000, "STATUS after clearing UNDERRUN");
        check_credits_returned();
        check_fill_empty();
        report_mute_latencies();
    endtask

    // Fewest underrun UIs seen at the pins over the channels
    function automatic longint fewest_underrun_uis();
        longint fewest;
        fewest = NEVER;
        for (int c = 0; c < CHANNELS; c++) if (2 * longint'(stalls_of(c)) < fewest) fewest = 2 * longint'(stalls_of(c));
        return fewest;
    endfunction

    // Hold every channel two words into a long segment until UNDERRUN_COUNT saturates
    task automatic saturate_underrun_counts();
        logic [15:0] data;
        progress("every channel stalled two words into a long segment");
        irq_expect = -1;
        all_ones = 1;
        for (int c = 0; c < CHANNELS; c++) begin
            stall_ok[c] = 1;
            add_segment(c, 1000, 32'h0080_0000, 0, 1);
            bit_limit[c] = segs[c][segs[c].size() - 1].first_bit + 64;
            desc_early[c] = 1;
        end
        all_ones = 0;
        wait_core(600);
        for (int c = 0; c < CHANNELS; c++)
            if (!cands[c][0].playing || !cands[c][0].stalled)
                `BENCH_ERROR(("channel %0d is not in underrun with only two words of its segment sent", c))

        // Clear the bits that every channel sets again in every cycle
        progress("W1C writes while every channel sets its underrun bits");
        irq_expect = 1;
        spi_write(REG_UNDERRUN_CHANNELS, 16'h00FF);
        spi_write(REG_STATUS, 16'h0004);
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h00FF, "UNDERRUN_CHANNELS after a clear in a cycle of hardware sets");
        spi_expect(REG_STATUS, 16'h0004, "STATUS after a clear in a cycle of hardware sets", 16'h0004);

        // Allow 16 stalled cycles past the end of the frame, because the pins trail the counter
        progress("UNDERRUN_COUNT against the underrun UIs at the pins");
        while (fewest_underrun_uis() < 32000) wait_core(256);
        for (int c = 0; c < CHANNELS; c++) begin
            longint lowest;
            longint highest;
            lowest = 2 * longint'(stalls_of(c));
            spi_read(REG_UNDERRUN_COUNT + c, data);
            highest = 2 * longint'(stalls_of(c));
            if (data[0] || longint'(data) < lowest || longint'(data) > highest + 32)
                `BENCH_ERROR(("UNDERRUN_COUNT[%0d] reads %0d, the pins showed %0d to %0d underrun UIs during the read", c, data, lowest, highest))
        end

        progress("UNDERRUN_COUNT past 65535 underrun UIs");
        while (fewest_underrun_uis() < 65600) wait_core(256);
        for (int c = 0; c < CHANNELS; c++)
            spi_expect(REG_UNDERRUN_COUNT + c, 16'hFFFF, $sformatf("UNDERRUN_COUNT[%0d] after %0d underrun UIs", c, 2 * stalls_of(c)));

        progress("datapath reset, then the FPGA starts again with new streams");
        datapath_reset();
        clear_streams();
        for (int c = 0; c < CHANNELS; c++) stall_ok[c] = 0;
        datapath_release();
        wait_restart();
        for (int c = 0; c < CHANNELS; c++)
            spi_expect(REG_UNDERRUN_COUNT + c, 16'hFFFF, $sformatf("UNDERRUN_COUNT[%0d] kept through the datapath reset", c));
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h00FF, "UNDERRUN_CHANNELS kept through the datapath reset");
        spi_write(REG_UNDERRUN_CHANNELS, 16'h00FF);
        irq_expect = -1;
        spi_write(REG_STATUS, 16'h0004);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS cleared after the stall");
        spi_expect(REG_STATUS, 16'h0000, "STATUS cleared after the stall");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 40, 120);
        wait_streams_done(4000);
        check_credits_returned();
        check_fill_empty();
        spi_expect(REG_UNDERRUN_COUNT + 0, 16'hFFFF, "UNDERRUN_COUNT[0] after the playback");
    endtask

    // Overflow stop

    int overflow_channel = 5;
    localparam int UNDERRUN_CHANNEL = 4;
    localparam int ARMED_CHANNEL = 2;

    // Count the channels that play at the pins
    function automatic int playing_count(logic [7:0] channels);
        int count;
        count = 0;
        for (int c = 0; c < CHANNELS; c++) if (channels[c] && !lost[c] && cands[c].size() == 1 && cands[c][0].playing) count++;
        return count;
    endfunction

    // Start bursts on the other channels. Their UIs keep ser_valid high up to the stop, which marks the
    // first stopped word.
    task automatic start_traffic(logic [7:0] channels);
        longint deadline;
        for (int c = 0; c < CHANNELS; c++) if (channels[c]) add_burst(c, 8, 200, 400);
        deadline = core_edges + 3000;
        while (playing_count(channels) < 4 && core_edges < deadline) wait_core(16);
        if (playing_count(channels) < 4)
            `BENCH_ERROR(("only %0d channels show their bursts 3000 core cycles after they were sent", playing_count(channels)))
    endtask

    // Find the time from a future link edge to the next core edge, and the parity of the core edge before it
    function automatic real link_edge_phase(longint cycle, output bit odd);
        realtime t;
        longint edges_before;
        t = link_edge_time + real'(cycle - link_cycle) * LINK_PERIOD;
        edges_before = core_edges + longint'($floor((t - core_edge_time) / core_period));
        odd = ((edges_before - launch_parity) % 2) != 0;
        return core_edge_time + real'(edges_before - core_edges + 1) * core_period - t;
    endfunction

    // Hold the FPGA until the link edge that will write the overflowing word has the wanted phase. Bit 1 of
    // the case puts that edge in the first third of a core cycle instead of the last, and bit 0 picks the
    // parity of the core edge before it against the word launches. The stop latency takes its lowest and
    // highest values among these four cases.
    //
    // Near a 3:2 ratio (150 MHz against the 10 ns link) the link edges keep to two phases of the core cycle
    // for thousands of cycles, so the FPGA slides its clock while it waits. Each link cycle is stretched or
    // shrunk by LINK_SLIDE, in the direction in which every second edge already drifts against the core
    // edges, since the opposite direction could cancel that drift. The slide stops at the edge that finds
    // the case, and the link edges after it keep the nominal period that the phase was computed with.
    task automatic wait_write_phase(int write_offset, int phase_case);
        longint deadline;
        real to_core;
        bit odd;
        bit early;
        early = phase_case[1];
        deadline = link_cycle + 200;
        fpga_hold = 1;
        link_slide = 2.0 * LINK_PERIOD >= 3.0 * core_period ? LINK_SLIDE : -LINK_SLIDE;
        forever begin
            wait_link(1);
            #1.0;
            to_core = link_edge_phase(link_cycle + write_offset, odd);
            if (frame_q.size() == 0 && odd == phase_case[0] && (early ? to_core > 2.0 * core_period / 3.0 : to_core < core_period / 3.0)) break;
            if (link_cycle > deadline) begin
                `BENCH_ERROR(("bench: no link edge of phase case %0d in 200 cycles", phase_case))
                break;
            end
        end
        link_slide = 0.0;
        $display("overflowing word written %0.3f ns before a core edge, %s word parity, found after %0d link cycles",
                 to_core, odd ? "odd" : "even", link_cycle + 200 - deadline);
    endtask

    // Send data frames of 384 bits past the credit of channel c. The buffer has room for free_words more
    // words after the partial word that the chip holds, and the next word overflows.
    task automatic send_data_past_credit(int c, int frames, int free_words, int phase_case);
        logic [24:0] words[$];
        int position;
        int overflow_entry;
        position = int'(fpga_bit[c] % 32);
        overflow_entry = -1;
        for (int f = 0; f < frames; f++) begin
            words.push_back({1'b1, header_word(0, c, 0, 384)});
            for (int w = 0; w < 16; w++) begin
                position += 24;
                if (overflow_entry < 0 && position / 32 > free_words) overflow_entry = words.size();
                words.push_back({1'b1, 24'($urandom)});
            end
        end
        wait_write_phase(2 + overflow_entry + 3, phase_case);
        overflow_write_delay = 3;
        overflow_word_left = overflow_entry;
        foreach (words[i]) inject_q.push_back(words[i]);
        extra_words[c] += position / 32;
        fpga_hold = 0;
    endtask

    // Send one descriptor past the slots of channel c. A pause first empties the descriptor queue.
    task automatic send_descriptor_past_credit(int c, int phase_case);
        logic [63:0] d;
        fpga_hold = 1;
        wait_link(8);
        wait_write_phase(2 + 3 + 2, phase_case);
        d = {13'h0, 1'b0, 1'b0, 24'd64, 25'h080_0000};
        overflow_write_delay = 2;
        overflow_word_left = 3;
        inject_q.push_back({1'b1, header_word(1, c, 0, 0)});
        inject_q.push_back({1'b1, d[23:0]});
        inject_q.push_back({1'b1, d[47:24]});
        inject_q.push_back({1'b1, 8'h00, d[63:48]});
        extra_descs[c] += 1;
        fpga_hold = 0;
    endtask

    task automatic wait_injected();
        while (inject_q.size() > 0) wait_link(1);
    endtask

    // Wait until check_word sees the stop
    task automatic wait_stop();
        longint deadline;
        wait_injected();
        deadline = core_edges + 60;
        while (!pins_stopped && core_edges < deadline) wait_core(1);
        if (!pins_stopped) `BENCH_ERROR(("playback not stopped 60 core cycles after the overflow was sent"))
    endtask

    // Check STATUS.OVERFLOW and irq
    task automatic check_overflow_status(string when);
        wait_link(40);
        irq_expect = 1;
        spi_expect(REG_STATUS, 16'h0002, $sformatf("STATUS %s", when));
    endtask

    // Clear STATUS bits
    task automatic clear_status(logic [15:0] bits);
        irq_expect = -1;
        if (bits[2]) spi_write(REG_UNDERRUN_CHANNELS, 16'h00FF);
        spi_write(REG_STATUS, bits);
        wait_core(8);
        irq_expect = 0;
        spi_expect(REG_STATUS, 16'h0000, "STATUS after clearing");
    endtask

    // Count credits and markers until the datapath reset
    function automatic void open_stop_window();
        for (int c = 0; c < CHANNELS; c++) begin
            stop_data_credits[c] = 0;
            stop_desc_credits[c] = 0;
        end
        stop_markers = 0;
        stop_window = 1;
    endfunction

    // Check that ser_clk runs and no marker comes while stopped
    task automatic check_stopped_clock(longint first_edge, longint first_rises);
        longint cycles;
        longint rises;
        cycles = core_edges - first_edge;
        rises = ser_rises - first_rises;
        $display("while stopped: %0d ser_clk rises in %0d core cycles, %0d restart markers", rises, cycles, stop_markers);
        if (rises < cycles / 2 - 1 || rises > cycles / 2 + 1)
            `BENCH_ERROR(("%0d ser_clk rises in %0d core cycles of stopped playback, expected %0d", rises, cycles, cycles / 2))
        if (stop_markers != 0) `BENCH_ERROR(("%0d restart markers while playback was stopped", stop_markers))
    endtask

    // End the stop with a datapath reset and restart with new streams
    task automatic reset_after_stop(bit read_state = 0);
        progress("datapath reset");
        stop_window = 0;
        datapath_reset();
        if (read_state) begin
            spi_expect(REG_CONTROL, {14'h0000, mute_set, 1'b1}, "CONTROL during the datapath reset");
            spi_expect(REG_LINK_STATE, 16'h0000, "LINK_STATE during the datapath reset");
        end
        pins_stopped = 0;
        overflow_write_edge = -1;
        clear_streams();
        datapath_release();
        wait_restart();
        if (read_state) spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE after the datapath reset");
    endtask

    // Play on every channel after the restart. An underrun cycle would show at the pins as a mismatch.
    task automatic clean_stream();
        progress("sustained playback on every channel after the restart");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 8, 200, 500);
        wait_streams_done(8000);
        check_credits_returned();
        check_fill_empty();
        spi_expect(REG_STATUS, 16'h0000, "STATUS after the playback");
    endtask

    // Report the stop latencies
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

    // Hold back the descriptor of the overflow channel, which fills its buffer, and that of channel 4 with all but
    // two of its words. Both descriptors go once playback is stopped.
    task automatic setup_data_overflow();
        add_segment(overflow_channel, BUFFER_BITS, 32'h0100_0000, 0, 1);
        desc_limit[overflow_channel] = 0;
        add_segment(UNDERRUN_CHANNEL, 4000, 32'h0080_0000, 0, 1);
        bit_limit[UNDERRUN_CHANNEL] = 64;
        desc_limit[UNDERRUN_CHANNEL] = 0;
        desc_early[UNDERRUN_CHANNEL] = 1;
    endtask

    // Fill the buffer, start the traffic and overflow the buffer
    task automatic data_overflow(int phase_case, bit muted = 0);
        longint deadline;
        logic [15:0] fill_words;
        int free_words;
        logic [7:0] traffic;
        traffic = 8'hFF & ~(8'(1) << overflow_channel) & ~(8'(1) << UNDERRUN_CHANNEL);
        deadline = link_cycle + 4000;
        while (!all_sent(overflow_channel) && link_cycle < deadline) wait_link(4);
        wait_link(100);
        if (!all_sent(overflow_channel) || data_credit[overflow_channel] != 0)
            `BENCH_ERROR(("bench: channel %0d sent %0d of %0d bits, credit %0d", overflow_channel,
                          fpga_bit[overflow_channel], source_bits[overflow_channel].size(), data_credit[overflow_channel]))

        // Find the room left. An idle channel takes its first words into its bit window, which frees their
        // places in the buffer.
        spi_read(REG_FILL + overflow_channel, fill_words);
        free_words = BUFFER_WORDS - int'(fill_words);
        $display("channel %0d holds %0d words with %0d sent, room for %0d more", overflow_channel, fill_words, words_sent[overflow_channel], free_words);
        if (free_words < 0 || free_words > 4)
            `BENCH_ERROR(("FILL[%0d] reads %0d with its %0d words sent and no descriptor", overflow_channel, fill_words, BUFFER_WORDS))
        spi_expect(REG_STATUS, 16'h0000, "STATUS before the overflow");
        spi_expect(REG_LINK_STATE, 16'h0003, "LINK_STATE before the overflow");

        start_traffic(traffic);
        if (muted) write_mute(1);
        send_data_past_credit(overflow_channel, 1, free_words, phase_case);
        if (playing_count(traffic) < 3) `BENCH_ERROR(("only %0d channels show their bursts when the overflow is sent", playing_count(traffic)))
        if (muted) begin
            // Leave the stop latency unmeasured, since the pins are already at 0
            overflow_word_left = -1;
            wait_injected();
        end else begin
            wait_stop();
        end
        spi_expect(REG_FILL + overflow_channel, 16'(BUFFER_WORDS), $sformatf("FILL[%0d] with its buffer overflowed", overflow_channel));
    endtask

    task automatic test_overflow();
        logic [15:0] count_before;
        logic [15:0] count_first;
        logic [15:0] count_second;
        logic [15:0] fill_words;
        logic [15:0] held;
        longint first_read;
        longint second_read;
        longint mark_edge;
        longint mark_rises;
        int rise;
        wait_restart();
        irq_expect = 0;

        progress($sformatf("channel %0d overflows its buffer during playback on six channels", overflow_channel));
        setup_data_overflow();
        spi_read(REG_UNDERRUN_COUNT + UNDERRUN_CHANNEL, count_before);
        irq_expect = -1;
        data_overflow(0);
        mark_edge = core_edges;
        mark_rises = ser_rises;
        open_stop_window();
        check_overflow_status("after the overflow");
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after the overflow");

        progress("STATUS.OVERFLOW cleared, then a second overflow, while stopped");
        clear_status(16'h0002);
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after clearing STATUS.OVERFLOW");
        irq_expect = -1;
        send_data_past_credit(overflow_channel, 1, 0, 1);
        wait_injected();
        check_overflow_status("after a second overflow");

        progress("both held channels get their descriptors while stopped");
        desc_limit[overflow_channel] = 1 << 30;
        desc_limit[UNDERRUN_CHANNEL] = 1 << 30;
        wait_core(300);
        held = 16'((1 << overflow_channel) | (1 << UNDERRUN_CHANNEL));
        spi_expect(REG_CHANNEL_ACTIVE, held, "CHANNEL_ACTIVE while stopped", held);
        spi_read(REG_UNDERRUN_COUNT + UNDERRUN_CHANNEL, count_first);
        first_read = core_edges;
        wait_core(400);
        spi_read(REG_UNDERRUN_COUNT + UNDERRUN_CHANNEL, count_second);
        second_read = core_edges;
        rise = int'(count_second) - int'(count_first);
        $display("UNDERRUN_COUNT[%0d] while stopped: %0d, then %0d after %0d more core cycles", UNDERRUN_CHANNEL, count_first, count_second, second_read - first_read);
        if (count_first <= count_before)
            `BENCH_ERROR(("UNDERRUN_COUNT[%0d] reads %0d while stopped, %0d before its channel started", UNDERRUN_CHANNEL, count_first, count_before))
        if (rise < 2 * int'(second_read - first_read) - 8 || rise > 2 * int'(second_read - first_read) + 8)
            `BENCH_ERROR(("UNDERRUN_COUNT[%0d] rose by %0d in %0d core cycles of underrun while stopped", UNDERRUN_CHANNEL, rise, second_read - first_read))
        spi_expect(REG_UNDERRUN_CHANNELS, 16'(1 << UNDERRUN_CHANNEL), "UNDERRUN_CHANNELS while stopped", 16'(1 << UNDERRUN_CHANNEL));
        spi_expect(REG_STATUS, 16'h0006, "STATUS while stopped with an underrun");
        spi_read(REG_FILL + overflow_channel, fill_words);
        $display("FILL[%0d] reads %0d while its channel plays", overflow_channel, fill_words);
        if (fill_words >= BUFFER_WORDS) `BENCH_ERROR(("FILL[%0d] reads %0d while its channel plays", overflow_channel, fill_words))
        $display("while stopped: %0d data and %0d descriptor credits for channel %0d, %0d descriptor credits for channel %0d",
                 stop_data_credits[overflow_channel], stop_desc_credits[overflow_channel], overflow_channel, stop_desc_credits[UNDERRUN_CHANNEL], UNDERRUN_CHANNEL);
        if (stop_data_credits[overflow_channel] == 0 || stop_desc_credits[overflow_channel] != 1 || stop_desc_credits[UNDERRUN_CHANNEL] != 1)
            `BENCH_ERROR(("credits while stopped: %0d data and %0d descriptor for channel %0d, %0d descriptor for channel %0d; expected data and one descriptor credit each",
                          stop_data_credits[overflow_channel], stop_desc_credits[overflow_channel], overflow_channel, stop_desc_credits[UNDERRUN_CHANNEL], UNDERRUN_CHANNEL))
        check_stopped_clock(mark_edge, mark_rises);
        reset_after_stop(1);
        spi_expect(REG_STATUS, 16'h0006, "STATUS kept through the datapath reset");
        clear_status(16'h0006);

        // Run the other three phase cases, the first with OVERFLOW masked from irq. Each fills the buffer of
        // another channel, so that more than one buffer is held to overflow exactly at its depth.
        for (int phase_case = 1; phase_case < 4; phase_case++) begin
            overflow_channel = phase_case == 1 ? 0 : phase_case == 2 ? 3 : 6;
            progress($sformatf("channel %0d overflows its buffer in phase case %0d", overflow_channel, phase_case));
            setup_data_overflow();
            if (phase_case == 1) spi_write(REG_IRQ_ENABLE, 16'h000D);
            irq_expect = phase_case == 1 ? 0 : -1;
            data_overflow(phase_case);
            if (phase_case == 1) begin
                wait_link(40);
                spi_expect(REG_STATUS, 16'h0002, "STATUS after an overflow masked from irq");
                irq_expect = -1;
                spi_write(REG_IRQ_ENABLE, 16'h000F);
                wait_core(8);
                irq_expect = 1;
            end else begin
                check_overflow_status("after the overflow");
            end
            reset_after_stop();
            clear_status(16'h0002);
        end
        overflow_channel = 5;

        progress("MUTE set during playback, then an overflow while muted");
        setup_data_overflow();
        irq_expect = -1;
        data_overflow(0, 1);
        check_overflow_status("after an overflow while muted");
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after an overflow while muted");

        // STOPPED reads 1, so from here the pins stay at 0 whatever MUTE does
        pins_stopped = 1;
        progress("MUTE cleared while stopped, then set again");
        write_mute(0);
        wait_core(100);
        spi_expect(REG_CONTROL, 16'h0000, "CONTROL after clearing MUTE while stopped");
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after clearing MUTE while stopped");
        write_mute(1);
        reset_after_stop(1);
        spi_expect(REG_CONTROL, 16'h0002, "CONTROL after the datapath reset with MUTE set");
        clear_status(16'h0002);
        progress("playback while muted after the datapath reset");
        for (int c = 0; c < CHANNELS; c++) add_burst(c, 2, 100, 300);
        play_muted(6000);
        write_mute(0);

        clean_stream();
        report_stop_latencies();
        report_mute_latencies();
    endtask

    // Arm channel 2 with 45 segments, more than its lookahead and ring hold
    task automatic setup_queue_overflow();
        add_segment(ARMED_CHANNEL, 40, rand_step(), 1, 0);
        for (int i = 0; i < 44; i++) add_segment(ARMED_CHANNEL, rand_range(40, 80), rand_range(32'h0040_0000, 32'h00F0_0000), 0, i == 43);
    endtask

    // Fill the ring, start the traffic and send one descriptor more
    task automatic queue_overflow(int phase_case);
        longint deadline;
        logic [7:0] traffic;
        traffic = 8'hFF & ~(8'(1) << ARMED_CHANNEL);
        deadline = link_cycle + 4000;
        while ((desc_credit[ARMED_CHANNEL] != 0 || frame_q.size() > 0) && link_cycle < deadline) wait_link(4);
        wait_link(100);
        $display("channel %0d: %0d descriptors sent, %0d credited", ARMED_CHANNEL, fpga_desc[ARMED_CHANNEL], descs_credited[ARMED_CHANNEL]);
        if (desc_credit[ARMED_CHANNEL] != 0 || fpga_desc[ARMED_CHANNEL] - descs_credited[ARMED_CHANNEL] != 32)
            `BENCH_ERROR(("bench: channel %0d has %0d slot credits, expected its ring full", ARMED_CHANNEL, desc_credit[ARMED_CHANNEL]))
        spi_expect(REG_STATUS, 16'h0000, "STATUS before the overflow");
        spi_expect(REG_CHANNEL_ACTIVE, 16'(1 << ARMED_CHANNEL), "CHANNEL_ACTIVE with the channel armed", 16'(1 << ARMED_CHANNEL));
        start_traffic(traffic);
        irq_expect = -1;
        send_descriptor_past_credit(ARMED_CHANNEL, phase_case);
        if (playing_count(traffic) < 3) `BENCH_ERROR(("only %0d channels show their bursts when the overflow is sent", playing_count(traffic)))
        wait_stop();
        check_overflow_status("after the overflow");
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after the descriptor overflow");
    endtask

    task automatic test_overflow_queue();
        longint mark_edge;
        longint mark_rises;
        int credited;
        wait_restart();
        irq_expect = 0;

        progress($sformatf("channel %0d armed with its ring full, a descriptor past its slots", ARMED_CHANNEL));
        setup_queue_overflow();
        queue_overflow(0);
        mark_edge = core_edges;
        mark_rises = ser_rises;
        credited = int'(descs_credited[ARMED_CHANNEL]);
        open_stop_window();

        progress("STATUS.OVERFLOW cleared, then a second descriptor past the slots, while stopped");
        clear_status(16'h0002);
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after clearing STATUS.OVERFLOW");
        irq_expect = -1;
        send_descriptor_past_credit(ARMED_CHANNEL, 1);
        wait_injected();
        check_overflow_status("after a second overflow");
        spi_expect(REG_CHANNEL_ACTIVE, 16'(1 << ARMED_CHANNEL), "CHANNEL_ACTIVE with the channel armed while stopped", 16'(1 << ARMED_CHANNEL));

        progress("trigger while stopped: the armed channel plays and frees its slots");
        pulse_trigger(0.3 * core_period);
        wait_core(100);
        spi_expect(REG_CHANNEL_ACTIVE, 16'(1 << ARMED_CHANNEL), "CHANNEL_ACTIVE with the channel playing while stopped", 16'(1 << ARMED_CHANNEL));
        wait_core(1600);
        spi_expect(REG_CHANNEL_ACTIVE, 16'h0000, "CHANNEL_ACTIVE after the burst while stopped", 16'(1 << ARMED_CHANNEL));
        $display("while stopped: %0d descriptor and %0d data credits for channel %0d", stop_desc_credits[ARMED_CHANNEL], stop_data_credits[ARMED_CHANNEL], ARMED_CHANNEL);
        // Expect a credit for every descriptor left in the ring and every eight words of the burst
        if (stop_desc_credits[ARMED_CHANNEL] != segs[ARMED_CHANNEL].size() - credited || stop_data_credits[ARMED_CHANNEL] != source_bits[ARMED_CHANNEL].size() / 256)
            `BENCH_ERROR(("channel %0d got %0d descriptor and %0d data credits while stopped, expected %0d and %0d", ARMED_CHANNEL,
                          stop_desc_credits[ARMED_CHANNEL], stop_data_credits[ARMED_CHANNEL], segs[ARMED_CHANNEL].size() - credited, source_bits[ARMED_CHANNEL].size() / 256))
        check_stopped_clock(mark_edge, mark_rises);
        spi_expect(REG_LINK_STATE, 16'h0007, "LINK_STATE after the burst while stopped");
        reset_after_stop(1);
        spi_expect(REG_STATUS, 16'h0002, "STATUS kept through the datapath reset");
        clear_status(16'h0002);

        for (int phase_case = 1; phase_case < 4; phase_case++) begin
            progress($sformatf("descriptor overflow in phase case %0d", phase_case));
            setup_queue_overflow();
            queue_overflow(phase_case);
            reset_after_stop(1);
            clear_status(16'h0002);
        end

        clean_stream();
        report_stop_latencies();
    endtask

    // Run selection and watchdog
    initial begin
        int unsigned seed;
        int limit_us;
        errors = 0;
        core_edges = 0;
        link_cycle = 0;
        outputs_judged = 0;
        core_stop = 0;
        trigger = 0;
        test_mode = 0;
        test_se = 0;
        rst_n = 0;
        spi_sclk = 0;
        spi_cs_n = 1;
        spi_mosi = 0;
        all_ones = 0;
        fpga_state = F_OFF;
        fpga_hold = 0;
        late_markers = 0;
        answer_cycles = 0;
        answer_due = -1;
        marker_answered = -1;
        restarts = 0;
        markers_absorbed = 0;
        old_words = 0;
        resets_seen = 0;
        exact_gap = 0;
        pause_percent = 0;
        idle_percent = 0;
        random_sizes = 0;
        min_frame_bits = 0;
        half_rate = 0;
        word_before = 0;
        paced_cycles = 0;
        paced_words = 0;
        slot_pointer = 0;
        data_pointer = 0;
        frame_hold = 0;
        restart_sent_cycle = -1;
        reset_phase = R_HELD;
        last_marker = -1;
        marker_deadline = NEVER;
        irq_expect = -1;
        irq_rise_edge = -1;
        blank_until = NEVER;
        latency_expected = -1;
        latency_min = 1000;
        latency_max = -1;
        latency_count = 0;
        window_start = 0;
        window_end = 0;
        window_stall_uis = 0;
        window_link_cycles = 0;
        window_link_busy = 0;
        ser_timing_on = 1;
        ser_rise_time = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            stall_ok[c] = 0;
            stall_base[c] = 0;
            window_uis[c] = 0;
        end
        if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
        void'($value$plusargs("trace=%d", trace_channel));
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.2727;
        core_half = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
        core_period = 2.0 * core_half;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        foreach (test_name[i]) seed = seed * 31 + test_name[i];
        void'($urandom(seed));
        // Watchdog at about twice each run's length
        case (test_name)
            "smoke": limit_us = 50;
            "workload": limit_us = 400 * BUFFER_WORDS / 256;
            "spi": limit_us = 800;
            "underrun": limit_us = 900;
            "resets": limit_us = 400;
            "restart_slow": limit_us = 300;
            "bist", "header", "trigger", "burst": limit_us = 200;
            "overflow", "overflow_queue": limit_us = 300;
            default: limit_us = 100;
        endcase
        fork
            begin
                #(limit_us * 1000.0);
                `BENCH_ERROR(("watchdog: run %s still going after %0d us", test_name, limit_us))
                finish_run();
            end
        join_none
        progress($sformatf("core_clk %0.3f ns, link_clk %0.1f ns, spi_sclk %0.1f ns", core_period, LINK_PERIOD, SCLK_PERIOD));

        // Reset with the mode pins steady
        test_se = test_name == "bist";
        clear_streams();
        #(40.0);
        chip_reset_assert();
        #(40.0);
        fpga_state = F_OFF;
        chip_reset_release(test_name != "bist");
        check_part();
        if (test_name != "bist" && test_name != "spi") fpga_state = F_WAIT;
        case (test_name)
            "smoke": test_smoke();
            "workload": test_workload();
            "tails": test_tails();
            "burst": test_burst();
            "trigger": test_trigger();
            "bist": test_bist();
            "spi": test_spi();
            "resets": test_resets();
            "header": test_header();
            "restart_late": test_restart_late();
            "restart_slow": test_restart_slow();
            "underrun": test_underrun();
            "overflow": test_overflow();
            "overflow_queue": test_overflow_queue();
            default: `BENCH_ERROR(("unknown test %s", test_name))
        endcase
        finish_run();
    end

endmodule
