// Descriptor table macro

module pg_sram_1p (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic [63:0] bist_data
);

    logic bist_access;

    // Enable the macro for either BIST access
    assign bist_access = bist_write | bist_read;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(read),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(bist_access),
        .A_BIST_WEN(bist_write),
        .A_BIST_REN(bist_read),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN(bist_data),
        .A_BIST_BM({64{1'b1}})
    );

endmodule
