// Descriptor table, eight rings of 32 slots

module pg_desc_table (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        queue_available,
    input  logic [2:0]  queue_channel,
    input  logic [63:0] queue_descriptor,
    output logic        queue_pop,
    output logic        overflow,

    output logic [7:0]  ring_ready,
    output logic        read_allowed,
    input  logic [7:0]  read_grant,
    output logic [7:0]  desc_load,
    output logic [63:0] desc_data,
    output logic [47:0] freed_gray,

    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic [63:0] bist_data,
    output logic [63:0] read_data
);

    function automatic logic [5:0] to_gray(input logic [5:0] value);
        return value ^ (value >> 1);
    endfunction

    logic [5:0]  write_slot [8];
    logic [5:0]  read_slot [8];
    logic [7:0]  ring_full;
    logic [7:0]  queue_select;
    logic        queue_full;
    logic        store;
    logic [7:0]  store_address;
    logic [7:0]  fetch_address;
    logic        access_enable;
    logic        access_write;
    logic        access_read;
    logic [7:0]  access_address;
    logic [63:0] access_data;
    logic [7:0]  read_issued;
    logic [7:0]  read_returning;

    // Ring state per channel
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            ring_ready[c] = write_slot[c] != read_slot[c];
            ring_full[c] = (write_slot[c] ^ read_slot[c]) == 6'b100000;
            queue_select[c] = queue_channel == 3'(c);
        end
    end

    // Stores take the port first, and fetch only reads while read_allowed is high
    assign queue_pop    = queue_available;
    assign read_allowed = ~queue_available;
    assign queue_full   = (ring_full & queue_select) != '0;
    assign store        = queue_available & ~queue_full;

    // Pick the slot addresses from the one-hot selects
    always_comb begin
        store_address = '0;
        fetch_address = '0;
        for (int c = 0; c < 8; c++) begin
            if (queue_select[c]) begin
                store_address = {3'(c), write_slot[c][4:0]};
            end
            if (read_grant[c]) begin
                fetch_address = fetch_address | {3'(c), read_slot[c][4:0]};
            end
        end
    end

    // Drive the macro pins from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_enable <= 1'b0;
            access_write <= 1'b0;
            access_read <= 1'b0;
            access_address <= '0;
            access_data <= '0;
            overflow <= 1'b0;
        end else begin
            access_enable <= store | (read_grant != '0);
            access_write <= store;
            access_read <= read_grant != '0;
            access_address <= queue_available ? store_address : fetch_address;
            access_data <= queue_descriptor;
            overflow <= queue_available & queue_full;
        end
    end

    // Advance the ring pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                write_slot[c] <= '0;
                read_slot[c] <= '0;
            end
            freed_gray <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (store && queue_select[c]) begin
                    write_slot[c] <= write_slot[c] + 1'b1;
                end
                if (read_grant[c]) begin
                    read_slot[c] <= read_slot[c] + 1'b1;
                end
                freed_gray[6*c +: 6] <= to_gray(read_slot[c]);
            end
        end
    end

    // Follow each read to the capture register with its channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= '0;
            read_returning <= '0;
            desc_load <= '0;
            desc_data <= '0;
        end else begin
            read_issued <= read_grant;
            read_returning <= read_issued;
            desc_load <= read_returning;
            desc_data <= read_data;
        end
    end

    pg_sram_1p u_table (
        .clk(clk),
        .enable(access_enable),
        .write(access_write),
        .read(access_read),
        .address(access_address),
        .write_data(access_data),
        .read_data(read_data),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_address(bist_address),
        .bist_data(bist_data)
    );

endmodule
