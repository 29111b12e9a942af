// SPI frame logic

module pg_spi_frame (
    input  logic        clk_spi,
    input  logic        rst_spi_n,
    input  logic        test_mode,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        write_toggle,
    output logic [6:0]  write_address,
    output logic [7:0]  write_data,
    output logic        read_toggle,
    output logic [6:0]  read_address,
    input  logic        read_ack_toggle,
    input  logic [15:0] read_data
);

    logic        frame_rst_n;
    logic [4:0]  bit_count;
    logic [15:0] shift;
    logic [7:0]  command;
    logic        ack_at_request;
    logic        miso_q;
    logic        read_ack_spi;

    logic [7:0]  command_in;
    logic        command_edge;
    logic        ready_edge;
    logic        data_edge;
    logic        last_edge;
    logic        read_command;
    logic        read_ready;

    // Hold the frame logic in reset while chip select is high.
    // In scan only rst_n resets it, so the scan reset controls it.
    assign frame_rst_n = rst_spi_n & (test_mode | ~spi_cs_n);

    // Decode the edge within the frame
    assign command_in   = {shift[6:0], spi_mosi};
    assign command_edge = bit_count == 5'd7;
    assign ready_edge   = bit_count == 5'd14;
    assign data_edge    = (bit_count >= 5'd15) & (bit_count <= 5'd30);
    assign last_edge    = bit_count == 5'd31;
    assign read_command = ~command[7];

    // Take the answer only if the acknowledge has moved since this request.
    // A core held in reset never moves it, and its old level can match every second request.
    assign read_ready = read_command & (read_ack_spi == read_toggle) & (read_ack_spi != ack_at_request);

    // Count edges and shift in MOSI
    always_ff @(posedge clk_spi or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 5'd0;
            shift     <= 16'h0000;
        end else begin
            bit_count <= bit_count + 5'd1;
            if (ready_edge) begin
                shift <= read_ready ? read_data : 16'h0000;
            end else begin
                shift <= {shift[14:0], spi_mosi};
            end
        end
    end

    // Keep the command byte until the end of the frame
    always_ff @(posedge clk_spi or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            command        <= 8'h00;
            ack_at_request <= 1'b0;
        end else if (command_edge) begin
            command        <= command_in;
            ack_at_request <= read_ack_spi;
        end
    end

    // Launch MISO on the rising edge
    always_ff @(posedge clk_spi or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_q <= 1'b0;
        end else if (ready_edge) begin
            miso_q <= read_ready;
        end else if (data_edge) begin
            miso_q <= shift[15];
        end else begin
            miso_q <= 1'b0;
        end
    end

    assign spi_miso = miso_q;

    // Request a read once the address is in
    always_ff @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            read_toggle  <= 1'b0;
            read_address <= 7'h00;
        end else if (command_edge & ~command_in[7]) begin
            read_toggle  <= ~read_toggle;
            read_address <= command_in[6:0];
        end
    end

    // Hold a completed write for the core
    // Only rst_n clears these, so chip select rising right after the last edge keeps the write.
    // No register has writable bits above bit 7, so only the low byte of the data is held.
    always_ff @(posedge clk_spi or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            write_toggle  <= 1'b0;
            write_address <= 7'h00;
            write_data    <= 8'h00;
        end else if (last_edge & command[7]) begin
            write_toggle  <= ~write_toggle;
            write_address <= command[6:0];
            write_data    <= {shift[6:0], spi_mosi};
        end
    end

    // Synchronize the read acknowledge
    pg_sync u_read_ack_sync (
        .clk(clk_spi),
        .rst_n(rst_spi_n),
        .d(read_ack_toggle),
        .q(read_ack_spi)
    );

endmodule
