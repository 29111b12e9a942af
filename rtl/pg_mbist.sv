// Memory BIST

module pg_mbist #(
    parameter int BUFFER_WORDS = 256,
    localparam int ADDRESS_BITS = $clog2(BUFFER_WORDS)
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         bist_mode,
    output logic         bist_en,
    output logic         bist_write_en,
    output logic         bist_read_en,
    output logic [7:0]   bist_addr,
    output logic [63:0]  bist_write_data,
    output logic         buffer_write_en,
    output logic         buffer_read_en,
    output logic [ADDRESS_BITS-1:0] buffer_write_addr,
    output logic [ADDRESS_BITS-1:0] buffer_read_addr,
    output logic [31:0]  buffer_write_data,
    output logic         buffer_capture_en,
    input  logic [255:0] buffer_read_data,
    input  logic [63:0]  table_read_data,
    output logic         done,
    output logic         pass,
    output logic [8:0]   fail
);

    localparam logic [2:0] PHASE_IDLE  = 3'd0;
    localparam logic [2:0] PHASE_SETUP = 3'd1;
    localparam logic [2:0] PHASE_RUN   = 3'd2;
    localparam logic [2:0] PHASE_DRAIN = 3'd3;
    localparam logic [2:0] PHASE_DONE  = 3'd4;

    // Spend two set-up cycles with bist_en high before the first access, so the macros have switched to their BIST clock.
    // The drain covers the macro read, the capture and the compare of the last operation.
    localparam logic [1:0] SETUP_LAST = 2'd1;
    localparam logic [1:0] DRAIN_LAST = 2'd2;

    logic         clk_bist;
    logic         clock_enable;

    logic [2:0]   phase;
    logic [1:0]   wait_count;
    logic         bist_en_q;
    logic         done_q;
    logic [1:0]   background;
    logic [2:0]   element;
    logic [7:0]   count;
    logic         step;

    logic         write_q;
    logic         read_q;
    logic [7:0]   address_q;
    logic         even_q;
    logic         odd_q;
    logic [1:0]   read_valid;
    logic [1:0]   expected_even;
    logic [1:0]   expected_odd;
    logic [255:0] buffer_capture;
    logic [63:0]  table_capture;
    logic [8:0]   fail_q;

    logic         table_run;
    logic         sequence_last;
    logic         buffer_load;
    // Only the deep buffers' compare has a strobe of its own
    /* verilator lint_off UNUSEDSIGNAL */
    logic         buffer_check;
    /* verilator lint_on UNUSEDSIGNAL */

    logic         single_op;
    logic         op_last;
    logic         count_last;
    logic         element_last;
    logic         background_last;
    logic         run_last;
    logic         write_op;
    logic         inverted;
    logic [7:0]   address;
    logic         pattern_even;
    logic         pattern_odd;
    logic [31:0]  expected_buffer;
    logic [63:0]  expected_table;
    logic [8:0]   mismatch;

    // Run the sequencer only in bist mode until it is done
    assign clock_enable = bist_mode & ~done_q;

    pg_clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(test_mode),
        .gated_clk(clk_bist)
    );

    // March C- elements
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
    assign single_op       = (element == 3'd0) | (element == 3'd5);
    assign op_last         = single_op | step;
    assign count_last      = count == 8'hFF;
    assign element_last    = element == 3'd5;
    assign background_last = background == 2'd3;
    assign run_last        = op_last & count_last & element_last & background_last;

    assign write_op = (element == 3'd0) | (~single_op & step);
    assign inverted = element[0] ? step : ((element != 3'd0) & ~step);
    assign address  = (element >= 3'd3) ? ~count : count;

    // Data backgrounds, one value for the even bits and one for the odd bits
    // 0 all zeros, 1 checkerboard, 2 column stripes, 3 row stripes
    always_comb begin
        case (background)
            2'd0: begin
                pattern_even = 1'b0;
                pattern_odd  = 1'b0;
            end
            2'd1: begin
                pattern_even = ~address[0];
                pattern_odd  = address[0];
            end
            2'd2: begin
                pattern_even = 1'b1;
                pattern_odd  = 1'b0;
            end
            default: begin
                pattern_even = ~address[0];
                pattern_odd  = ~address[0];
            end
        endcase
    end

    // Phase control
    always_ff @(posedge clk_bist or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= PHASE_IDLE;
            wait_count <= 2'd0;
            bist_en_q  <= 1'b0;
            done_q     <= 1'b0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (bist_mode) begin
                        phase     <= PHASE_SETUP;
                        bist_en_q <= 1'b1;
                    end
                end
                PHASE_SETUP: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == SETUP_LAST) begin
                        phase      <= PHASE_RUN;
                        wait_count <= 2'd0;
                    end
                end
                PHASE_RUN: begin
                    if (sequence_last) begin
                        phase <= PHASE_DRAIN;
                    end
                end
                PHASE_DRAIN: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == DRAIN_LAST) begin
                        phase  <= PHASE_DONE;
                        done_q <= 1'b1;
                    end
                end
                default: begin
                    phase <= PHASE_DONE;
                end
            endcase
        end
    end

    // Step through operations, addresses, elements and backgrounds
    always_ff @(posedge clk_bist or negedge rst_n) begin
        if (!rst_n) begin
            background <= 2'd0;
            element    <= 3'd0;
            count      <= 8'h00;
            step       <= 1'b0;
        end else if (table_run) begin
            step <= ~op_last;
            if (op_last) begin
                count <= count + 8'h01;
                if (count_last) begin
                    element <= element_last ? 3'd0 : element + 3'd1;
                    if (element_last) begin
                        background <= background + 2'd1;
                    end
                end
            end
        end
    end

    // Issue one operation per cycle to every macro
    always_ff @(posedge clk_bist or negedge rst_n) begin
        if (!rst_n) begin
            write_q   <= 1'b0;
            read_q    <= 1'b0;
            address_q <= 8'h00;
            even_q    <= 1'b0;
            odd_q     <= 1'b0;
        end else begin
            write_q   <= table_run & write_op;
            read_q    <= table_run & ~write_op;
            address_q <= address;
            even_q    <= pattern_even ^ inverted;
            odd_q     <= pattern_odd ^ inverted;
        end
    end

    assign bist_en         = bist_en_q & bist_mode;
    assign bist_write_en   = write_q;
    assign bist_read_en    = read_q;
    assign bist_addr       = address_q;
    assign bist_write_data = {32{odd_q, even_q}};

    // Carry the expected data alongside the read
    // The macro answers one edge after the read and the data are registered once more before the compare.
    always_ff @(posedge clk_bist or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 2'b00;
            expected_even <= 2'b00;
            expected_odd  <= 2'b00;
        end else begin
            read_valid    <= {read_valid[0], read_q};
            expected_even <= {expected_even[0], even_q};
            expected_odd  <= {expected_odd[0], odd_q};
        end
    end

    // Capture the read data at the macro outputs
    always_ff @(posedge clk_bist or negedge rst_n) begin
        if (!rst_n) begin
            buffer_capture <= '0;
            table_capture  <= '0;
        end else begin
            if (buffer_load) begin
                buffer_capture <= buffer_read_data;
            end
            table_capture  <= table_read_data;
        end
    end

    // Buffer sequence
    if (BUFFER_WORDS == 512) begin : g_buffer_march
        localparam logic [1:0] BACKGROUND_LAST = 2'd2;

        logic                    table_done;

        logic [1:0]              march_background;
        logic [2:0]              march_element;
        logic [ADDRESS_BITS-1:0] march_count;
        logic                    march_second;
        logic                    march_turnaround;

        logic                    march_count_last;
        logic                    march_element_last;
        logic                    march_background_last;
        logic                    march_step;
        logic                    march_write;
        logic                    march_read;
        logic                    march_read_write;
        logic                    read_inverted;
        logic                    write_inverted;
        logic [ADDRESS_BITS-1:0] march_address;
        logic                    march_even;
        logic                    march_odd;

        logic                    buffer_write_q;
        logic                    buffer_read_q;
        logic [ADDRESS_BITS-1:0] buffer_write_address_q;
        logic [ADDRESS_BITS-1:0] buffer_read_address_q;
        logic                    buffer_even_q;
        logic                    buffer_odd_q;
        logic                    read_then_write_q;
        logic                    read_even_q;
        logic                    read_odd_q;
        logic                    write_even_q;
        logic                    write_odd_q;
        logic                    pending_write;
        logic [ADDRESS_BITS-1:0] pending_address;
        logic                    pending_even;
        logic                    pending_odd;
        logic [2:0]              read_stage;
        logic [2:0]              stage_even;
        logic [2:0]              stage_odd;

        // Stop the table's sequence when it is done, since the buffers take longer
        always_ff @(posedge clk_bist or negedge rst_n) begin
            if (!rst_n) begin
                table_done <= 1'b0;
            end else if (table_run && run_last) begin
                table_done <= 1'b1;
            end
        end

        assign table_run = (phase == PHASE_RUN) & ~table_done;

        // March C- over the buffers. Four backgrounds of two-cycle reads would
        // take about 22,600 cycles, over the limit of 20,000, so row stripes
        // is left out. The w0 element takes one cycle an address and every
        // other element two, reading on the first. A turnaround cycle
        // separates elements.
        assign march_read_write      = (march_element != 3'd0) & (march_element != 3'd5);
        assign march_count_last      = march_count == '1;
        assign march_element_last    = march_element == 3'd5;
        assign march_background_last = march_background == BACKGROUND_LAST;
        assign march_step            = ~march_turnaround & ((march_element == 3'd0) | march_second);
        assign march_write           = ~march_turnaround & (march_element == 3'd0);
        assign march_read            = ~march_turnaround & (march_element != 3'd0) & ~march_second;
        assign read_inverted         = (march_element == 3'd2) | (march_element == 3'd4);
        assign write_inverted        = (march_element == 3'd1) | (march_element == 3'd3);
        assign march_address         = (march_element >= 3'd3) ? ~march_count : march_count;
        assign sequence_last         = march_step & march_count_last & march_element_last & march_background_last;

        // Backgrounds 0 to 2 of the table's list
        always_comb begin
            case (march_background)
                2'd0: begin
                    march_even = 1'b0;
                    march_odd  = 1'b0;
                end
                2'd1: begin
                    march_even = ~march_address[0];
                    march_odd  = march_address[0];
                end
                default: begin
                    march_even = 1'b1;
                    march_odd  = 1'b0;
                end
            endcase
        end

        always_ff @(posedge clk_bist or negedge rst_n) begin
            if (!rst_n) begin
                march_background <= 2'd0;
                march_element    <= 3'd0;
                march_count      <= '0;
                march_second     <= 1'b0;
                march_turnaround <= 1'b0;
            end else if (phase == PHASE_RUN) begin
                march_turnaround <= march_step & march_count_last;
                if (!march_turnaround) begin
                    march_second <= (march_element != 3'd0) & ~march_second;
                end
                if (march_step) begin
                    march_count <= march_count + 1'b1;
                    if (march_count_last) begin
                        march_element <= march_element_last ? 3'd0 : march_element + 3'd1;
                        if (march_element_last) begin
                            march_background <= march_background + 2'd1;
                        end
                    end
                end
            end
        end

        // Drive the buffer pins. The write of each (r, w) address follows its
        // read by two edges, on the edge that captures it and reads the next
        // address, because port A must not write a word that port B is still
        // reading and the macro has no conflict handling between its ports.
        always_ff @(posedge clk_bist or negedge rst_n) begin
            if (!rst_n) begin
                buffer_read_q          <= 1'b0;
                buffer_read_address_q  <= '0;
                read_then_write_q      <= 1'b0;
                read_even_q            <= 1'b0;
                read_odd_q             <= 1'b0;
                write_even_q           <= 1'b0;
                write_odd_q            <= 1'b0;
                pending_write          <= 1'b0;
                pending_address        <= '0;
                pending_even           <= 1'b0;
                pending_odd            <= 1'b0;
                buffer_write_q         <= 1'b0;
                buffer_write_address_q <= '0;
                buffer_even_q          <= 1'b0;
                buffer_odd_q           <= 1'b0;
            end else begin
                buffer_read_q          <= (phase == PHASE_RUN) & march_read;
                buffer_read_address_q  <= march_address;
                read_then_write_q      <= march_read_write;
                read_even_q            <= march_even ^ read_inverted;
                read_odd_q             <= march_odd ^ read_inverted;
                write_even_q           <= march_even ^ write_inverted;
                write_odd_q            <= march_odd ^ write_inverted;

                pending_write          <= buffer_read_q & read_then_write_q;
                pending_address        <= buffer_read_address_q;
                pending_even           <= write_even_q;
                pending_odd            <= write_odd_q;

                buffer_write_q         <= ((phase == PHASE_RUN) & march_write) | pending_write;
                buffer_write_address_q <= pending_write ? pending_address : march_address;
                buffer_even_q          <= pending_write ? pending_even : march_even;
                buffer_odd_q           <= pending_write ? pending_odd : march_odd;
            end
        end

        // Capture each read on the second edge after it and compare one cycle later
        always_ff @(posedge clk_bist or negedge rst_n) begin
            if (!rst_n) begin
                read_stage <= 3'b000;
                stage_even <= 3'b000;
                stage_odd  <= 3'b000;
            end else begin
                read_stage <= {read_stage[1:0], buffer_read_q};
                stage_even <= {stage_even[1:0], read_even_q};
                stage_odd  <= {stage_odd[1:0], read_odd_q};
            end
        end

        assign buffer_load     = read_stage[1];
        assign buffer_check    = read_stage[2];
        assign expected_buffer = {16{stage_odd[2], stage_even[2]}};

        assign buffer_write_en   = buffer_write_q;
        assign buffer_read_en    = buffer_read_q;
        assign buffer_write_addr = buffer_write_address_q;
        assign buffer_read_addr  = buffer_read_address_q;
        assign buffer_write_data = {16{buffer_odd_q, buffer_even_q}};
    end else begin : g_buffer_march
        // Buffers of 256 words follow the table's sequence
        assign table_run       = phase == PHASE_RUN;
        assign sequence_last   = run_last;
        assign buffer_load     = 1'b1;
        assign buffer_check    = read_valid[1];
        assign expected_buffer = {16{expected_odd[1], expected_even[1]}};

        assign buffer_write_en   = write_q;
        assign buffer_read_en    = read_q;
        assign buffer_write_addr = address_q;
        assign buffer_read_addr  = address_q;
        assign buffer_write_data = bist_write_data[31:0];
    end

    // The buffer wrappers check the capture's edge
    assign buffer_capture_en = buffer_load;

    // Compare and keep failures per macro
    assign expected_table  = {32{expected_odd[1], expected_even[1]}};

    for (genvar macro = 0; macro < 8; macro++) begin : g_buffer_compare
        assign mismatch[macro] = |(buffer_capture[32 * macro +: 32] ^ expected_buffer);
    end

    assign mismatch[8] = |(table_capture ^ expected_table);

    // Deep buffers are compared on their own schedule
    if (BUFFER_WORDS == 512) begin : g_fail
        always_ff @(posedge clk_bist or negedge rst_n) begin
            if (!rst_n) begin
                fail_q <= 9'h000;
            end else begin
                if (buffer_check) begin
                    fail_q[7:0] <= fail_q[7:0] | mismatch[7:0];
                end
                if (read_valid[1]) begin
                    fail_q[8] <= fail_q[8] | mismatch[8];
                end
            end
        end
    end else begin : g_fail
        always_ff @(posedge clk_bist or negedge rst_n) begin
            if (!rst_n) begin
                fail_q <= 9'h000;
            end else if (read_valid[1]) begin
                fail_q <= fail_q | mismatch;
            end
        end
    end

    assign done = done_q;
    assign pass = done_q & ~|fail_q;
    assign fail = fail_q;

endmodule
