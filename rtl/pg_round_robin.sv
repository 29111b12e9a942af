// Round-robin arbiter

module pg_round_robin #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] request,
    input  logic             advance,
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:0] above_last;
    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] masked_grant;
    logic [WIDTH-1:0] plain_grant;

    // Prefer requesters above the last grant, then wrap to the lowest
    assign masked       = request & above_last;
    assign masked_grant = masked & (~masked + 1'b1);
    assign plain_grant  = request & (~request + 1'b1);
    assign grant        = (masked != '0) ? masked_grant : plain_grant;

    // Move the priority past the granted requester
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above_last <= '0;
        end else if (advance && grant != '0) begin
            above_last <= ~(grant | (grant - 1'b1));
        end
    end

endmodule
