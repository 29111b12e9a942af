// Two-port buffer macro

module pg_sram_2p #(
    parameter int WORDS = 256,
    localparam int ADDRESS_BITS = $clog2(WORDS)
) (
    input  logic                    write_clk,
    input  logic                    write_enable,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [31:0]             write_data,
    input  logic                    read_clk,
    input  logic                    read_enable,
    input  logic [ADDRESS_BITS-1:0] read_address,
    output logic [31:0]             read_data,
    input  logic                    bist_clk,
    input  logic                    bist_enable,
    input  logic                    bist_write,
    input  logic                    bist_read,
    input  logic [ADDRESS_BITS-1:0] bist_address,
    input  logic [ADDRESS_BITS-1:0] bist_read_address,
    input  logic [31:0]             bist_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                    read_rst_n,
    input  logic                    read_capture,
    input  logic                    bist_capture
    /* verilator lint_on UNUSEDSIGNAL */
);

    // Pick the macro by depth. Both branches use one block name, so the
    // instance path is the same in either part.
    if (WORDS == 512) begin : g_macro
        // Port A writes only, so its read data stay open
        /* verilator lint_off PINCONNECTEMPTY */
        RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
            .A_CLK(write_clk),
            .A_MEN(write_enable),
            .A_WEN(write_enable),
            .A_REN(1'b0),
            .A_ADDR(write_address),
            .A_DIN(write_data),
            .A_DLY(1'b1),
            .A_DOUT(),
            .A_BM({32{1'b1}}),
            .A_BIST_CLK(bist_clk),
            .A_BIST_EN(bist_enable),
            .A_BIST_MEN(bist_write),
            .A_BIST_WEN(bist_write),
            .A_BIST_REN(1'b0),
            .A_BIST_ADDR(bist_address),
            .A_BIST_DIN(bist_data),
            .A_BIST_BM({32{1'b1}}),
            .B_CLK(read_clk),
            .B_MEN(read_enable),
            .B_WEN(1'b0),
            .B_REN(read_enable),
            .B_ADDR(read_address),
            .B_DIN({32{1'b0}}),
            .B_DLY(1'b1),
            .B_DOUT(read_data),
            .B_BM({32{1'b1}}),
            .B_BIST_CLK(bist_clk),
            .B_BIST_EN(bist_enable),
            .B_BIST_MEN(bist_read),
            .B_BIST_WEN(1'b0),
            .B_BIST_REN(bist_read),
            .B_BIST_ADDR(bist_read_address),
            .B_BIST_DIN({32{1'b0}}),
            .B_BIST_BM({32{1'b1}})
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end else begin : g_macro
        // Port A writes only, so its read data stay open
        /* verilator lint_off PINCONNECTEMPTY */
        RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
            .A_CLK(write_clk),
            .A_MEN(write_enable),
            .A_WEN(write_enable),
            .A_REN(1'b0),
            .A_ADDR(write_address),
            .A_DIN(write_data),
            .A_DLY(1'b1),
            .A_DOUT(),
            .A_BM({32{1'b1}}),
            .A_BIST_CLK(bist_clk),
            .A_BIST_EN(bist_enable),
            .A_BIST_MEN(bist_write),
            .A_BIST_WEN(bist_write),
            .A_BIST_REN(1'b0),
            .A_BIST_ADDR(bist_address),
            .A_BIST_DIN(bist_data),
            .A_BIST_BM({32{1'b1}}),
            .B_CLK(read_clk),
            .B_MEN(read_enable),
            .B_WEN(1'b0),
            .B_REN(read_enable),
            .B_ADDR(read_address),
            .B_DIN({32{1'b0}}),
            .B_DLY(1'b1),
            .B_DOUT(read_data),
            .B_BM({32{1'b1}}),
            .B_BIST_CLK(bist_clk),
            .B_BIST_EN(bist_enable),
            .B_BIST_MEN(bist_read),
            .B_BIST_WEN(1'b0),
            .B_BIST_REN(bist_read),
            .B_BIST_ADDR(bist_read_address),
            .B_BIST_DIN({32{1'b0}}),
            .B_BIST_BM({32{1'b1}})
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // A deep read lasts two cycles. Port B must not read again on the next
    // edge, each capture loads on the second edge after its read edge only,
    // and BIST must not write on port A the word of a read in progress.
    if (WORDS == 512) begin : g_read_checks
        logic port_b_read;

        assign port_b_read = bist_enable ? bist_read : read_enable;

        read_every_other_cycle : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
            port_b_read |=> !port_b_read);
        read_capture_second_edge : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
            read_capture == $past(read_enable, 2));
        bist_capture_second_edge : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
            bist_capture == $past(bist_enable & bist_read, 2));
        bist_write_after_read : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
            bist_enable & bist_write |-> !(bist_read && bist_read_address == bist_address)
                && !($past(bist_enable & bist_read) && $past(bist_read_address) == bist_address));
    end

endmodule
