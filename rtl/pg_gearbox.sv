// Channel buffer with its clock crossing

module pg_gearbox #(
    parameter int BUFFER_WORDS = 256,
    localparam int ADDRESS_BITS = $clog2(BUFFER_WORDS),
    localparam int POINTER_BITS = ADDRESS_BITS + 1
) (
    input  logic        clk_link,
    input  logic        rst_link_n,
    input  logic        write_request,
    input  logic [31:0] write_data,
    output logic        overflow,
    output logic [POINTER_BITS-1:0] read_pointer_link,

    input  logic        clk_core,
    // The buffer's read checks also take the reset as their disable
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    output logic        buf_valid,
    output logic [31:0] buf_data,
    input  logic        buf_pop,
    output logic [POINTER_BITS-1:0] fill,

    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [ADDRESS_BITS-1:0] bist_address,
    input  logic [ADDRESS_BITS-1:0] bist_read_address,
    input  logic [31:0] bist_data,
    input  logic        bist_capture,
    output logic [31:0] read_data
);

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
        logic [POINTER_BITS-1:0] result;
        result[POINTER_BITS-1] = value[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    logic [POINTER_BITS-1:0] write_pointer;
    logic [ADDRESS_BITS-1:0] write_address;
    logic                    write_enable;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray_link;
    logic        full;

    logic [POINTER_BITS-1:0] write_gray_core;
    logic [POINTER_BITS-1:0] write_pointer_core;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_gray;
    logic                    read_enable;
    logic [ADDRESS_BITS-1:0] read_address;
    logic        read_in_flight;
    logic        read_answered;
    logic        read_returning;
    logic        head_capture;
    logic        head_valid;
    logic [31:0] head_data;
    logic        pop;
    logic        issue;

    // Write side on the link clock
    assign full = (write_pointer[ADDRESS_BITS] != read_pointer_link[ADDRESS_BITS])
        && (write_pointer[ADDRESS_BITS-1:0] == read_pointer_link[ADDRESS_BITS-1:0]);

    // Register the macro pins and advance on each accepted word. The Gray copy
    // trails the pointer by one cycle, so it changes with the macro write.
    always_ff @(posedge clk_link or negedge rst_link_n) begin
        if (!rst_link_n) begin
            write_pointer <= '0;
            write_address <= '0;
            write_enable <= 1'b0;
            write_gray <= '0;
            read_pointer_link <= '0;
            overflow <= 1'b0;
        end else begin
            write_enable <= write_request & ~full;
            write_address <= write_pointer[ADDRESS_BITS-1:0];
            write_gray <= to_gray(write_pointer);
            read_pointer_link <= from_gray(read_gray_link);
            overflow <= write_request & full;
            if (write_request && !full) begin
                write_pointer <= write_pointer + 1'b1;
            end
        end
    end

    pg_sync #(
        .WIDTH(POINTER_BITS)
    ) u_read_pointer_sync (
        .clk(clk_link),
        .rst_n(rst_link_n),
        .d(read_gray),
        .q(read_gray_link)
    );

    // Read side on the core clock
    pg_sync #(
        .WIDTH(POINTER_BITS)
    ) u_write_pointer_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(write_gray),
        .q(write_gray_core)
    );

    // Deep buffers answer on the second edge after the read edge, so a
    // further stage stands between the read and the capture. The capture
    // loads on that edge alone, because paths from B_DOUT are timed over two
    // cycles.
    if (BUFFER_WORDS == 512) begin : g_read_stage
        logic read_waiting;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                read_waiting <= 1'b0;
            end else begin
                read_waiting <= read_enable;
            end
        end

        assign read_in_flight = read_enable | read_waiting;
        assign read_answered  = read_waiting;
        assign head_capture   = read_returning;
    end else begin : g_read_stage
        assign read_in_flight = read_enable;
        assign read_answered  = read_enable;
        assign head_capture   = 1'b1;
    end

    assign pop   = buf_pop & head_valid;
    assign issue = ~head_valid & ~read_in_flight & ~read_returning & (write_pointer_core != read_pointer);

    // Read the head word ahead. The macro holds B_DOUT until its next read,
    // so the one-cycle capture loads every cycle and still keeps the head word.
    // The read pointer moves only when the head word is taken, after its capture.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pointer_core <= '0;
            read_pointer <= '0;
            read_gray <= '0;
            read_enable <= 1'b0;
            read_address <= '0;
            read_returning <= 1'b0;
            head_valid <= 1'b0;
            head_data <= '0;
            fill <= '0;
        end else begin
            write_pointer_core <= from_gray(write_gray_core);
            read_enable <= issue;
            read_address <= read_pointer[ADDRESS_BITS-1:0];
            read_returning <= read_answered;
            if (head_capture) begin
                head_data <= read_data;
            end
            read_gray <= to_gray(read_pointer);
            fill <= write_pointer_core - read_pointer;
            if (read_returning) begin
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= 1'b0;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    assign buf_valid = head_valid;
    assign buf_data  = head_data;

    pg_sram_2p #(
        .WORDS(BUFFER_WORDS)
    ) u_buffer (
        .write_clk(clk_link),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .read_clk(clk_core),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data),
        .bist_clk(clk_core),
        .bist_enable(bist_enable),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_address(bist_address),
        .bist_read_address(bist_read_address),
        .bist_data(bist_data),
        .read_rst_n(rst_core_n),
        .read_capture(head_capture),
        .bist_capture(bist_capture)
    );

endmodule
