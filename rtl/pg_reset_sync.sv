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

    // In test mode the pad reset drives the domain directly, so scan controls it
    assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
