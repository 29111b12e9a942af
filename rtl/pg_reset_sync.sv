// Reset synchronizer

module pg_reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass the synchronizer from the pad in test mode, so scan controls the
    // reset. A mux cell keeps synthesis from merging the pad reset into the
    // synchronized one through a consensus term.
    pg_static_mux u_test_bypass (
        .in0(stage2),
        .in1(test_rst_n),
        .select(test_mode),
        .out(rst_n)
    );

endmodule
