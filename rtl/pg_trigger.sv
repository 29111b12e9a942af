// Trigger synchronizer and edge detect

module pg_trigger (
    input  logic clk,
    input  logic rst_n,
    input  logic trigger_async,
    output logic trigger_pulse
);

    logic trigger_sync;
    logic trigger_previous;

    pg_sync u_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(trigger_async),
        .q(trigger_sync)
    );

    // Register the rising edge so every channel sees a clean one-cycle pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_previous <= 1'b0;
            trigger_pulse    <= 1'b0;
        end else begin
            trigger_previous <= trigger_sync;
            trigger_pulse    <= trigger_sync & ~trigger_previous;
        end
    end

endmodule
