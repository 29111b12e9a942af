// Channel phase loop and bit window

module pg_resampler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        head_valid,
    input  logic [24:0] head_step,
    input  logic [23:0] head_length,
    input  logic        head_trigger,
    input  logic        head_last,
    input  logic        head_length_two,
    input  logic        head_length_three,
    output logic        head_pop,
    input  logic        buf_valid,
    input  logic [31:0] buf_data,
    output logic        buf_pop,
    input  logic        trigger_pulse,
    output logic [1:0]  uis,
    output logic        active,
    output logic        showing,
    output logic        underrun
);

    // Channel state
    logic        playing;
    logic        armed;

    // Current segment
    logic [24:0] step;
    logic        segment_last;
    logic [23:0] remaining;
    logic        remaining_offset;
    logic        ends_at_ui0;
    logic        ends_at_ui1;

    // Source bit positions of this cycle's UIs in the window, and the UI1 phase
    logic [4:0]  ui0_pointer;
    logic [5:0]  ui1_pointer;
    logic [23:0] ui1_fraction;

    // Two buffer words, bits 0 to 31 and 32 to 63 of the window
    logic [31:0] window_low;
    logic [31:0] window_high;
    logic        low_valid;
    logic        high_valid;

    // Next-state values
    logic        playing_next;
    logic        armed_next;
    logic        load_segment;
    logic [4:0]  ui0_pointer_next;
    logic [5:0]  ui1_pointer_next;
    logic [23:0] ui1_fraction_next;
    logic [5:0]  start_pointer;
    logic [5:0]  ui0_advanced;
    logic [5:0]  ui1_advanced;
    logic [23:0] remaining_next;
    logic        remaining_offset_next;
    logic        ends_at_ui0_next;
    logic        ends_at_ui1_next;
    logic        shift_one;
    logic        shift_two;

    // Cycle decisions
    logic        segment_ends;
    logic        follow_on;
    logic        ui1_shown;
    logic        data_ready;
    logic        descriptor_ready;
    logic        advance;
    logic        start_idle;
    logic        start_armed;
    logic        arm_idle;
    logic        remaining_three;
    logic        remaining_four;

    // Phase sums
    logic [25:0] double_sum;
    logic        single_carry;
    logic [1:0]  double_whole;
    logic [5:0]  ui1_plus_one;
    logic [5:0]  ui1_plus_two;
    logic [5:0]  ui0_plus_one;

    // Window refill
    logic        take_word;

    // Bit select
    logic        ui0_bit;
    logic        ui1_bit;

    // Decide whether this cycle plays
    assign segment_ends     = ends_at_ui0 | ends_at_ui1;
    assign follow_on        = ~segment_last & head_valid & ~head_trigger;
    assign ui1_shown        = ~ends_at_ui0 | follow_on;
    assign data_ready       = low_valid & (~(ui1_pointer[5] & ui1_shown) | high_valid);
    assign descriptor_ready = ~segment_ends | segment_last | head_valid;
    assign advance          = playing & data_ready & descriptor_ready;

    // Start or arm an idle channel once the word with its first bit is present.
    // A segment armed at the end of the one before it waits for that word too,
    // and ignores the trigger until it has come.
    assign start_idle  = ~playing & ~armed & head_valid & ~head_trigger & low_valid;
    assign arm_idle    = ~playing & ~armed & head_valid & head_trigger & low_valid;
    assign start_armed = armed & low_valid & trigger_pulse;

    // Add one and two UI steps to the UI1 phase
    assign single_carry = step > {1'b0, ~ui1_fraction};
    assign double_sum   = {2'b00, ui1_fraction} + {step, 1'b0};
    assign double_whole = double_sum[25:24];

    assign ui1_plus_one = ui1_pointer + 6'd1;
    assign ui1_plus_two = ui1_pointer + 6'd2;
    assign ui0_plus_one = {1'b0, ui0_pointer} + 6'd1;

    // Count the segment's UIs down two per cycle. A segment that starts in UI1 loads its
    // whole length with the offset set, so no handover has to subtract from the descriptor.
    assign remaining_three = remaining == (remaining_offset ? 24'd4 : 24'd3);
    assign remaining_four  = remaining == (remaining_offset ? 24'd5 : 24'd4);

    // Next pointers, phase and segment fields
    always_comb begin
        playing_next          = playing;
        armed_next            = armed;
        load_segment          = 1'b0;
        ui0_advanced          = {1'b0, ui0_pointer};
        ui1_advanced          = ui1_pointer;
        ui1_fraction_next     = ui1_fraction;
        remaining_next        = remaining;
        remaining_offset_next = remaining_offset;
        ends_at_ui0_next      = ends_at_ui0;
        ends_at_ui1_next      = ends_at_ui1;
        start_pointer         = 6'd0;
        shift_two             = 1'b0;

        // Start in UI0 from the held position
        if (start_idle | start_armed) begin
            playing_next          = 1'b1;
            armed_next            = 1'b0;
            load_segment          = 1'b1;
            ui1_advanced          = head_step[24] ? ui0_plus_one : {1'b0, ui0_pointer};
            ui1_fraction_next     = head_step[23:0];
            remaining_next        = head_length;
            remaining_offset_next = 1'b0;
            ends_at_ui0_next      = 1'b0;
            ends_at_ui1_next      = head_length_two;
        end else if (arm_idle) begin
            armed_next = 1'b1;
        // Step both UIs on, and set UI1 on the next bit when the segment will end in UI0
        end else if (advance & ~segment_ends) begin
            ui0_advanced          = single_carry ? ui1_plus_one : ui1_pointer;
            remaining_next        = remaining - 24'd2;
            ends_at_ui0_next      = remaining_three;
            ends_at_ui1_next      = remaining_four;
            if (remaining_three) begin
                ui1_advanced      = single_carry ? ui1_plus_two : ui1_plus_one;
                ui1_fraction_next = 24'd0;
            end else begin
                ui1_advanced      = double_whole[1] ? ui1_plus_two : (double_whole[0] ? ui1_plus_one : ui1_pointer);
                ui1_fraction_next = double_sum[23:0];
            end
        // Hand over in UI1, which shows the next segment's first bit
        end else if (advance & ends_at_ui0 & follow_on) begin
            load_segment          = 1'b1;
            ui0_advanced          = head_step[24] ? ui1_plus_one : ui1_pointer;
            remaining_next        = head_length;
            remaining_offset_next = 1'b1;
            ends_at_ui0_next      = head_length_two;
            ends_at_ui1_next      = head_length_three;
            if (head_length_two) begin
                ui1_advanced      = head_step[24] ? ui1_plus_two : ui1_plus_one;
                ui1_fraction_next = 24'd0;
            end else begin
                ui1_advanced      = head_step[24] ? ui1_plus_two : (head_step[23] ? ui1_plus_one : ui1_pointer);
                ui1_fraction_next = {head_step[22:0], 1'b0};
            end
        // Hand over at the cycle boundary
        end else if (advance & ends_at_ui1 & follow_on) begin
            load_segment          = 1'b1;
            ui0_advanced          = ui1_plus_one;
            ui1_advanced          = head_step[24] ? ui1_plus_two : ui1_plus_one;
            ui1_fraction_next     = head_step[23:0];
            remaining_next        = head_length;
            remaining_offset_next = 1'b0;
            ends_at_ui0_next      = 1'b0;
            ends_at_ui1_next      = head_length_two;
        // End the burst, or arm from the bit after the last one used. A burst's next start is
        // the following word boundary, which is two words on when its last bit was bit 32.
        end else if (advance) begin
            playing_next     = 1'b0;
            armed_next       = ~segment_last;
            ends_at_ui0_next = 1'b0;
            ends_at_ui1_next = 1'b0;
            start_pointer    = ends_at_ui0 ? ui1_pointer : ui1_plus_one;
            if (segment_last) begin
                ui0_advanced = 6'd32;
                shift_two    = start_pointer == 6'd33;
            end else begin
                ui0_advanced = start_pointer;
            end
            ui1_advanced = ui0_advanced;
        end
    end

    // Move the window on by a word when UI0 leaves the low word
    assign shift_one        = ui0_advanced[5] & ~shift_two;
    assign ui0_pointer_next = ui0_advanced[4:0];
    assign ui1_pointer_next = {ui1_advanced[5] & ~ui0_advanced[5], ui1_advanced[4:0]};

    // Take the head word into the first free window word. A burst that ended on
    // the high word's first bit empties the window, so the head word goes
    // straight into the low word to keep the one idle cycle between bursts.
    assign take_word = buf_valid & (~(low_valid & high_valid) | shift_two);
    assign buf_pop   = take_word;
    assign head_pop  = load_segment;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_low  <= '0;
            window_high <= '0;
            low_valid   <= 1'b0;
            high_valid  <= 1'b0;
        end else begin
            if (shift_two) begin
                window_low <= buf_data;
                low_valid  <= take_word;
                high_valid <= 1'b0;
            end else if (shift_one) begin
                window_low <= high_valid ? window_high : buf_data;
                low_valid  <= high_valid | take_word;
                high_valid <= 1'b0;
            end else if (!low_valid) begin
                window_low <= buf_data;
                low_valid  <= take_word;
            end else if (!high_valid) begin
                high_valid <= take_word;
            end
            if (!high_valid) begin
                window_high <= buf_data;
            end
        end
    end

    // Loop registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            playing          <= 1'b0;
            armed            <= 1'b0;
            ui0_pointer      <= '0;
            ui1_pointer      <= '0;
            ui1_fraction     <= '0;
            remaining        <= '0;
            remaining_offset <= 1'b0;
            ends_at_ui0      <= 1'b0;
            ends_at_ui1      <= 1'b0;
        end else begin
            playing          <= playing_next;
            armed            <= armed_next;
            ui0_pointer      <= ui0_pointer_next;
            ui1_pointer      <= ui1_pointer_next;
            ui1_fraction     <= ui1_fraction_next;
            remaining        <= remaining_next;
            remaining_offset <= remaining_offset_next;
            ends_at_ui0      <= ends_at_ui0_next;
            ends_at_ui1      <= ends_at_ui1_next;
        end
    end

    // Segment fields, loaded at its start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step         <= '0;
            segment_last <= 1'b0;
        end else if (load_segment) begin
            step         <= head_step;
            segment_last <= head_last;
        end
    end

    // Select this cycle's source bits
    assign ui0_bit = window_low[ui0_pointer];
    assign ui1_bit = ui1_pointer[5] ? window_high[0] : window_low[ui1_pointer[4:0]];

    // Output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            uis      <= 2'b00;
            showing  <= 1'b0;
            underrun <= 1'b0;
        end else begin
            uis[0]   <= advance & ui0_bit;
            uis[1]   <= advance & ui1_shown & ui1_bit;
            showing  <= advance;
            underrun <= playing & ~advance;
        end
    end

    assign active = playing | armed;

endmodule
