// Event crossing by toggle

module pg_event_sync (
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic event_in,
    input  logic target_clk,
    input  logic target_rst_n,
    output logic event_out
);

    logic toggle;
    logic toggle_synced;
    logic toggle_seen;

    // Flip the toggle on each source event
    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            toggle <= 1'b0;
        end else if (event_in) begin
            toggle <= ~toggle;
        end
    end

    pg_sync u_toggle_sync (
        .clk(target_clk),
        .rst_n(target_rst_n),
        .d(toggle),
        .q(toggle_synced)
    );

    // Turn each change into a one-cycle pulse
    always_ff @(posedge target_clk or negedge target_rst_n) begin
        if (!target_rst_n) begin
            toggle_seen <= 1'b0;
            event_out <= 1'b0;
        end else begin
            toggle_seen <= toggle_synced;
            event_out <= toggle_synced ^ toggle_seen;
        end
    end

endmodule
