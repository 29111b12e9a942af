// SPI register port

module pg_spi_regs #(
    parameter int BUFFER_WORDS = 256,
    localparam int FILL_BITS = $clog2(BUFFER_WORDS) + 1
) (
    input  logic        clk_spi,
    input  logic        rst_spi_n,
    input  logic        test_mode,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        clk_core,
    input  logic        rst_core_reg_n,
    output logic        datapath_reset,
    output logic        mute,
    output logic        irq,
    input  logic        header_error_event,
    input  logic        overflow_event,
    input  logic [7:0]  underrun,
    input  logic [7:0]  channel_active,
    input  logic [8*FILL_BITS-1:0] fill,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [8:0]  bist_fail,
    input  logic        restart_seen,
    input  logic        link_ready,
    input  logic        playback_stopped
);

    logic        write_toggle;
    logic [6:0]  write_address;
    logic [7:0]  write_data;
    logic        read_toggle;
    logic [6:0]  read_address;
    logic        read_ack_toggle;
    logic [15:0] read_data;

    pg_spi_frame u_frame (
        .clk_spi(clk_spi),
        .rst_spi_n(rst_spi_n),
        .test_mode(test_mode),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .write_toggle(write_toggle),
        .write_address(write_address),
        .write_data(write_data),
        .read_toggle(read_toggle),
        .read_address(read_address),
        .read_ack_toggle(read_ack_toggle),
        .read_data(read_data)
    );

    pg_register_file #(
        .BUFFER_WORDS(BUFFER_WORDS)
    ) u_registers (
        .clk_core(clk_core),
        .rst_core_reg_n(rst_core_reg_n),
        .write_toggle(write_toggle),
        .write_address(write_address),
        .write_data(write_data),
        .read_toggle(read_toggle),
        .read_address(read_address),
        .read_ack_toggle(read_ack_toggle),
        .read_data(read_data),
        .datapath_reset(datapath_reset),
        .mute(mute),
        .irq(irq),
        .header_error_event(header_error_event),
        .overflow_event(overflow_event),
        .underrun(underrun),
        .channel_active(channel_active),
        .fill(fill),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail(bist_fail),
        .restart_seen(restart_seen),
        .link_ready(link_ready),
        .playback_stopped(playback_stopped)
    );

endmodule
