// Lookahead refill

module pg_desc_fetch #(
    parameter int LOOKAHEAD = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] ring_ready,
    input  logic       read_allowed,
    input  logic [7:0] entry_taken,
    output logic [7:0] read_grant
);

    logic [2:0] free_entries [8];
    logic [7:0] request;
    logic [7:0] grant;

    // Ask for channels with a stored descriptor and a free entry
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            request[c] = ring_ready[c] & (free_entries[c] != '0);
        end
    end

    pg_round_robin #(
        .WIDTH(8)
    ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request(request),
        .advance(read_allowed),
        .grant(grant)
    );

    assign read_grant = read_allowed ? grant : 8'h00;

    // Reserve an entry at the read, release it when the channel takes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                free_entries[c] <= 3'(LOOKAHEAD);
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                free_entries[c] <= free_entries[c] - {2'b00, read_grant[c]} + {2'b00, entry_taken[c]};
            end
        end
    end

endmodule
