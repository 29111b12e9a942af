// Memory BIST

module pg_mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         bist_mode,
    output logic         bist_en,
    output logic         bist_write_en,
    output logic         bist_read_en,
    output logic [7:0]   bist_addr,
    output logic [63:0]  bist_write_data,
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
                    if (run_last) begin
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
        end else if (phase == PHASE_RUN) begin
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
            write_q   <= (phase == PHASE_RUN) & write_op;
            read_q    <= (phase == PHASE_RUN) & ~write_op;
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
            buffer_capture <= buffer_read_data;
            table_capture  <= table_read_data;
        end
    end

    // Compare and keep failures per macro
    assign expected_buffer = {16{expected_odd[1], expected_even[1]}};
    assign expected_table  = {32{expected_odd[1], expected_even[1]}};

    for (genvar macro = 0; macro < 8; macro++) begin : g_buffer_compare
        assign mismatch[macro] = |(buffer_capture[32 * macro +: 32] ^ expected_buffer);
    end

    assign mismatch[8] = |(table_capture ^ expected_table);

    always_ff @(posedge clk_bist or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 9'h000;
        end else if (read_valid[1]) begin
            fail_q <= fail_q | mismatch;
        end
    end

    assign done = done_q;
    assign pass = done_q & ~|fail_q;
    assign fail = fail_q;

endmodule
