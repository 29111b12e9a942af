// Credit return to the link

module pg_credit_return #(
    parameter int BUFFER_WORDS = 256,
    localparam int POINTER_BITS = $clog2(BUFFER_WORDS) + 1,
    localparam int CREDIT_BITS = POINTER_BITS - 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    input  logic        restart_seen,
    input  logic [8*POINTER_BITS-1:0] read_pointer,
    input  logic [47:0] freed_gray,
    output logic        credit_valid,
    output logic [2:0]  credit_channel,
    output logic        credit_kind
);

    function automatic logic [5:0] from_gray(input logic [5:0] value);
        logic [5:0] result;
        result[5] = value[5];
        for (int i = 4; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    logic [47:0] freed_gray_link;
    logic [5:0]  freed_slots [8];
    logic [CREDIT_BITS-1:0] data_credited [8];
    logic [5:0]  slot_credited [8];
    logic [15:0] request;
    logic [15:0] grant;
    logic [2:0]  grant_channel;
    logic        active;
    logic [3:0]  marker_timer;

    pg_sync #(
        .WIDTH(48)
    ) u_freed_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(freed_gray),
        .q(freed_gray_link)
    );

    // Data credits per 8 words read, then one per freed slot
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            request[c] = read_pointer[POINTER_BITS*c+3 +: CREDIT_BITS] != data_credited[c];
            request[8+c] = freed_slots[c] != slot_credited[c];
        end
    end

    assign active = core_ready & restart_seen;

    pg_round_robin #(
        .WIDTH(16)
    ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request(request),
        .advance(active),
        .grant(grant)
    );

    always_comb begin
        grant_channel = '0;
        for (int i = 0; i < 16; i++) begin
            if (grant[i]) begin
                grant_channel = grant_channel | 3'(i % 8);
            end
        end
    end

    // Count what has been returned
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                freed_slots[c] <= '0;
                data_credited[c] <= '0;
                slot_credited[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                freed_slots[c] <= from_gray(freed_gray_link[6*c +: 6]);
                if (active && grant[c]) begin
                    data_credited[c] <= data_credited[c] + 1'b1;
                end
                if (active && grant[8+c]) begin
                    slot_credited[c] <= slot_credited[c] + 1'b1;
                end
            end
        end
    end

    // Repeat the restart marker every 16 cycles until the restart frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_timer <= '0;
        end else if (core_ready && !restart_seen) begin
            marker_timer <= marker_timer + 1'b1;
        end else begin
            marker_timer <= '0;
        end
    end

    // Drive the credit pins from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_valid <= 1'b0;
            credit_channel <= '0;
            credit_kind <= 1'b0;
        end else if (active) begin
            credit_valid <= grant != '0;
            credit_channel <= grant_channel;
            credit_kind <= grant[15:8] != '0;
        end else begin
            credit_valid <= 1'b0;
            credit_channel <= '0;
            credit_kind <= core_ready & (marker_timer == '0);
        end
    end

endmodule
