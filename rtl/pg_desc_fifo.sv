// Descriptor queue from link to core

module pg_desc_fifo (
    input  logic        clk_link,
    input  logic        rst_link_n,
    input  logic        push,
    input  logic [2:0]  push_channel,
    input  logic [63:0] push_descriptor,
    output logic        overflow,

    input  logic        clk_core,
    input  logic        rst_core_n,
    output logic        available,
    output logic [2:0]  pop_channel,
    output logic [63:0] pop_descriptor,
    input  logic        pop
);

    localparam int DEPTH = 4;

    function automatic logic [2:0] to_gray(input logic [2:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [2:0] from_gray(input logic [2:0] value);
        return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
    endfunction

    logic [66:0] entry [DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  write_gray;
    logic [2:0]  read_gray_link;
    logic [2:0]  read_pointer_link;
    logic        full;

    logic [2:0]  write_gray_core;
    logic [2:0]  write_pointer_core;
    logic [2:0]  read_pointer;
    logic [2:0]  read_gray;
    logic [66:0] head;

    // Store on the link clock, publish the pointer a cycle later
    assign read_pointer_link = from_gray(read_gray_link);
    assign full = (write_pointer ^ read_pointer_link) == 3'b100;

    always_ff @(posedge clk_link or negedge rst_link_n) begin
        if (!rst_link_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry[i] <= '0;
            end
            write_pointer <= '0;
            write_gray <= '0;
            overflow <= 1'b0;
        end else begin
            write_gray <= to_gray(write_pointer);
            overflow <= push & full;
            if (push && !full) begin
                entry[write_pointer[1:0]] <= {push_channel, push_descriptor};
                write_pointer <= write_pointer + 1'b1;
            end
        end
    end

    pg_sync #(
        .WIDTH(3)
    ) u_read_pointer_sync (
        .clk(clk_link),
        .rst_n(rst_link_n),
        .d(read_gray),
        .q(read_gray_link)
    );

    // Read on the core clock once the pointer has crossed
    pg_sync #(
        .WIDTH(3)
    ) u_write_pointer_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(write_gray),
        .q(write_gray_core)
    );

    assign write_pointer_core = from_gray(write_gray_core);
    assign available = write_pointer_core != read_pointer;
    assign head = entry[read_pointer[1:0]];
    assign pop_channel = head[66:64];
    assign pop_descriptor = head[63:0];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else begin
            read_gray <= to_gray(read_pointer);
            if (pop && available) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

endmodule
