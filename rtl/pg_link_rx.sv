// Link receiver

module pg_link_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    input  logic        link_valid,
    input  logic [23:0] link_data,
    output logic [7:0]  buffer_write,
    output logic [31:0] buffer_data,
    output logic        desc_push,
    output logic [2:0]  desc_channel,
    output logic [63:0] desc_data,
    output logic        restart_seen,
    output logic        header_error
);

    import pg_pkg::*;

    typedef enum logic [2:0] {
        HUNT,
        SKIP,
        HEADER,
        DATA,
        DESCRIPTOR
    } state_t;

    localparam logic [8:0] MAX_BITS = 9'd384;

    logic        word_valid;
    logic [23:0] word;

    state_t      state;
    logic [4:0]  gap_cycles;
    logic        gap_done;
    logic        take;
    logic        sync_ok;
    logic [1:0]  kind;
    logic [2:0]  channel;
    logic [8:0]  bit_count;
    logic        header_bad;
    logic        header_now;
    logic        restart_now;
    logic        payload_now;
    logic        descriptor_now;
    logic [2:0]  frame_channel;
    logic        frame_flush;
    logic [8:0]  bits_left;
    logic        last_word;
    logic [4:0]  word_bits;
    logic [23:0] word_mask;
    logic [1:0]  descriptor_word;

    logic        append;
    logic        flush_only;
    logic        flush_after;
    logic [2:0]  command_channel;
    logic [23:0] command_bits;
    logic [4:0]  command_count;

    logic [30:0] partial [8];
    logic [4:0]  partial_count [8];
    logic        pending_valid;
    logic [2:0]  pending_channel;
    logic        serve_pending;
    logic [2:0]  op_channel;
    logic [30:0] held;
    logic [4:0]  held_count;
    logic [54:0] merged;
    logic [5:0]  total;
    logic        write_now;
    logic [31:0] write_word;
    logic        update;
    logic [30:0] next_partial;
    logic [4:0]  next_count;
    logic        next_pending_valid;
    logic [2:0]  next_pending_channel;
    logic [7:0]  write_select;
    logic [31:0] staged_word;

    // Capture the link at the pads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word <= '0;
        end else begin
            word_valid <= link_valid;
            word <= link_data;
        end
    end

    // Count idle cycles up to the gap
    assign take = word_valid & core_ready;
    assign gap_done = gap_cycles == 5'(LINK_GAP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_cycles <= '0;
        end else if (!core_ready || word_valid) begin
            gap_cycles <= '0;
        end else if (!gap_done) begin
            gap_cycles <= gap_cycles + 1'b1;
        end
    end

    // Decode the word as a header
    assign sync_ok    = word[23:20] == SYNC_CODE;
    assign kind       = word[19:18];
    assign channel    = word[17:15];
    assign bit_count  = word[8:0];
    assign header_bad = ~sync_ok | (kind == 2'd3) | ((kind == KIND_DATA) & (bit_count > MAX_BITS));

    assign restart_now    = take & (state == HUNT) & gap_done & sync_ok & (kind == KIND_RESTART);
    assign header_now     = take & ((state == HEADER) | ((state == SKIP) & gap_done));
    assign payload_now    = take & (state == DATA);
    assign descriptor_now = take & (state == DESCRIPTOR);

    // Size the payload word
    assign last_word = bits_left <= 9'd24;
    assign word_bits = last_word ? bits_left[4:0] : 5'd24;

    always_comb begin
        for (int i = 0; i < 24; i++) begin
            word_mask[i] = 5'(i) < word_bits;
        end
    end

    // Follow the frames
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            restart_seen <= 1'b0;
            header_error <= 1'b0;
            frame_channel <= '0;
            frame_flush <= 1'b0;
            bits_left <= '0;
            descriptor_word <= '0;
        end else begin
            header_error <= 1'b0;
            if (restart_now) begin
                state <= HEADER;
                restart_seen <= 1'b1;
            end else if (header_now) begin
                if (header_bad) begin
                    state <= SKIP;
                    header_error <= 1'b1;
                end else begin
                    frame_channel <= channel;
                    frame_flush <= word[14];
                    bits_left <= bit_count;
                    descriptor_word <= '0;
                    if (kind == KIND_DATA && bit_count != '0) begin
                        state <= DATA;
                    end else if (kind == KIND_DESCRIPTOR) begin
                        state <= DESCRIPTOR;
                    end else begin
                        state <= HEADER;
                    end
                end
            end else if (payload_now) begin
                bits_left <= bits_left - 9'd24;
                if (last_word) begin
                    state <= HEADER;
                end
            end else if (descriptor_now) begin
                descriptor_word <= descriptor_word + 1'b1;
                if (descriptor_word == 2'd2) begin
                    state <= HEADER;
                end
            end
        end
    end

    // Hand payload bits and flushes to the packer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            append <= 1'b0;
            flush_only <= 1'b0;
            flush_after <= 1'b0;
            command_channel <= '0;
            command_bits <= '0;
            command_count <= '0;
        end else begin
            append <= payload_now;
            flush_after <= payload_now & last_word & frame_flush;
            flush_only <= header_now & ~header_bad & (kind == KIND_DATA) & (bit_count == '0) & word[14];
            command_channel <= header_now ? channel : frame_channel;
            command_bits <= word & word_mask;
            command_count <= word_bits;
        end
    end

    // Assemble the descriptor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_push <= 1'b0;
            desc_channel <= '0;
            desc_data <= '0;
        end else begin
            desc_push <= descriptor_now & (descriptor_word == 2'd2);
            if (descriptor_now) begin
                desc_channel <= frame_channel;
                case (descriptor_word)
                    2'd0: desc_data[23:0] <= word;
                    2'd1: desc_data[47:24] <= word;
                    default: desc_data[63:48] <= word[15:0];
                endcase
            end
        end
    end

    // Select the channel for this cycle. A flush left over from the previous
    // frame waits for the next cycle without an append, which is always the
    // following header or an idle cycle.
    assign serve_pending = pending_valid & ~append;
    assign op_channel    = serve_pending ? pending_channel : command_channel;
    assign held          = partial[op_channel];
    assign held_count    = partial_count[op_channel];
    assign merged        = {24'b0, held} | ({31'b0, command_bits} << held_count);
    assign total         = {1'b0, held_count} + {1'b0, command_count};

    // Append or flush, writing at most one word
    always_comb begin
        write_now = 1'b0;
        write_word = merged[31:0];
        update = 1'b0;
        next_partial = merged[30:0];
        next_count = total[4:0];
        next_pending_valid = pending_valid;
        next_pending_channel = pending_channel;
        if (append) begin
            update = 1'b1;
            if (total[5]) begin
                write_now = 1'b1;
                next_partial = {8'b0, merged[54:32]};
                if (flush_after && total[4:0] != '0) begin
                    next_pending_valid = 1'b1;
                    next_pending_channel = command_channel;
                end
            end else if (flush_after) begin
                write_now = 1'b1;
                next_partial = '0;
                next_count = '0;
            end
        end else if (serve_pending || flush_only) begin
            update = 1'b1;
            write_now = held_count != '0;
            write_word = {1'b0, held};
            next_partial = '0;
            next_count = '0;
            next_pending_valid = serve_pending & flush_only;
            next_pending_channel = command_channel;
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            write_select[c] = write_now & (op_channel == 3'(c));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                partial[c] <= '0;
                partial_count[c] <= '0;
            end
            pending_valid <= 1'b0;
            pending_channel <= '0;
            buffer_write <= '0;
            staged_word <= '0;
            buffer_data <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (update && op_channel == 3'(c)) begin
                    partial[c] <= next_partial;
                    partial_count[c] <= next_count;
                end
            end
            pending_valid <= next_pending_valid;
            pending_channel <= next_pending_channel;
            buffer_write <= write_select;
            staged_word <= write_word;
            buffer_data <= staged_word;
        end
    end

endmodule
