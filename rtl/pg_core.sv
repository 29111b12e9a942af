// Chip core

module pg_core #(
    parameter int BUFFER_WORDS = 256
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        trigger,
    input  logic        test_mode,
    input  logic        test_se,
    input  logic        link_clk,
    input  logic        link_valid,
    input  logic [23:0] link_data,
    output logic        credit_valid,
    output logic [2:0]  credit_channel,
    output logic        credit_kind,
    output logic [31:0] ser_data,
    output logic        ser_valid,
    output logic        ser_clk,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq
);

    localparam int CHANNELS = pg_pkg::CHANNELS;
    localparam int ADDRESS_BITS = $clog2(BUFFER_WORDS);
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    logic         clk_core;
    logic         clk_link;
    logic         clk_spi;
    logic         clk_ser;
    logic         ser_phase;
    logic         rst_core_reg_n;
    // Each datapath reset is also sampled as data by the other domain's ready flag
    /* verilator lint_off SYNCASYNCNET */
    logic         rst_core_n;
    logic         rst_link_n;
    /* verilator lint_on SYNCASYNCNET */
    logic         rst_spi_n;
    logic         link_sees_core_ready;
    logic         core_sees_link_ready;
    logic         scan_en;
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic scan_en_tree;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         bist_mode;
    logic         datapath_reset;

    logic [7:0]   buffer_write;
    logic [31:0]  buffer_data;
    logic         desc_push;
    logic [2:0]   desc_push_channel;
    logic [63:0]  desc_push_data;
    logic         restart_seen_link;
    logic         restart_seen;
    logic         header_error_link;
    logic         header_error_event;
    logic         fifo_overflow;
    logic         link_overflow;
    logic         link_overflow_event;
    logic         table_overflow;
    logic         overflow_event;
    logic         mute;
    logic         playback_stopped;

    logic         queue_available;
    logic [2:0]   queue_channel;
    logic [63:0]  queue_descriptor;
    logic         queue_pop;
    logic [7:0]   ring_ready;
    logic         read_allowed;
    logic [7:0]   read_grant;
    logic [7:0]   desc_load;
    logic [63:0]  desc_data;
    logic [47:0]  freed_gray;

    logic [7:0]   buffer_overflow;
    logic [CHANNELS*POINTER_BITS-1:0] read_pointer_link;
    logic [CHANNELS*POINTER_BITS-1:0] fill;
    logic [255:0] buffer_read_data;
    logic [63:0]  table_read_data;
    logic [7:0]   entry_taken;
    logic [15:0]  uis;
    logic [7:0]   showing;
    logic [7:0]   active;
    logic [7:0]   underrun;
    logic         trigger_pulse;

    logic         bist_en;
    logic         bist_write_en;
    logic         bist_read_en;
    logic [7:0]   bist_addr;
    logic [63:0]  bist_write_data;
    logic         buffer_bist_write;
    logic         buffer_bist_read;
    logic [ADDRESS_BITS-1:0] buffer_bist_write_addr;
    logic [ADDRESS_BITS-1:0] buffer_bist_read_addr;
    logic [31:0]  buffer_bist_data;
    logic         buffer_bist_capture;
    logic         bist_done;
    logic         bist_pass;
    logic [8:0]   bist_fail;

    logic [31:0]  ser_data_functional;

    pg_clock_reset u_clock_reset (
        .core_clk(core_clk),
        .link_clk(link_clk),
        .spi_sclk(spi_sclk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .test_se(test_se),
        .datapath_reset(datapath_reset),
        .clk_core(clk_core),
        .clk_link(clk_link),
        .clk_spi(clk_spi),
        .clk_ser(clk_ser),
        .ser_phase(ser_phase),
        .ser_clk_out(ser_clk),
        .rst_core_reg_n(rst_core_reg_n),
        .rst_core_n(rst_core_n),
        .rst_link_n(rst_link_n),
        .rst_spi_n(rst_spi_n),
        .link_sees_core_ready(link_sees_core_ready),
        .core_sees_link_ready(core_sees_link_ready),
        .scan_en(scan_en),
        .bist_mode(bist_mode)
    );

    // Scan enable root. The flow connects every scan flop's enable to
    // scan_en_tree after placement, so the net has no load here.
    (* keep *) sg13g2_buf_8 u_scan_enable_buffer (
        .A(scan_en),
        .X(scan_en_tree)
    );

    // Link side
    pg_link_rx u_link_rx (
        .clk(clk_link),
        .rst_n(rst_link_n),
        .core_ready(link_sees_core_ready),
        .link_valid(link_valid),
        .link_data(link_data),
        .buffer_write(buffer_write),
        .buffer_data(buffer_data),
        .desc_push(desc_push),
        .desc_channel(desc_push_channel),
        .desc_data(desc_push_data),
        .restart_seen(restart_seen_link),
        .header_error(header_error_link)
    );

    pg_credit_return #(
        .BUFFER_WORDS(BUFFER_WORDS)
    ) u_credit_return (
        .clk(clk_link),
        .rst_n(rst_link_n),
        .core_ready(link_sees_core_ready),
        .restart_seen(restart_seen_link),
        .read_pointer(read_pointer_link),
        .freed_gray(freed_gray),
        .credit_valid(credit_valid),
        .credit_channel(credit_channel),
        .credit_kind(credit_kind)
    );

    // Descriptor path
    pg_desc_fifo u_desc_fifo (
        .clk_link(clk_link),
        .rst_link_n(rst_link_n),
        .push(desc_push),
        .push_channel(desc_push_channel),
        .push_descriptor(desc_push_data),
        .overflow(fifo_overflow),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .available(queue_available),
        .pop_channel(queue_channel),
        .pop_descriptor(queue_descriptor),
        .pop(queue_pop)
    );

    pg_desc_table u_desc_table (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .queue_available(queue_available),
        .queue_channel(queue_channel),
        .queue_descriptor(queue_descriptor),
        .queue_pop(queue_pop),
        .overflow(table_overflow),
        .ring_ready(ring_ready),
        .read_allowed(read_allowed),
        .read_grant(read_grant),
        .desc_load(desc_load),
        .desc_data(desc_data),
        .freed_gray(freed_gray),
        .bist_enable(bist_en),
        .bist_write(bist_write_en),
        .bist_read(bist_read_en),
        .bist_address(bist_addr),
        .bist_data(bist_write_data),
        .read_data(table_read_data)
    );

    pg_desc_fetch #(
        .LOOKAHEAD(pg_pkg::LOOKAHEAD)
    ) u_desc_fetch (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .ring_ready(ring_ready),
        .read_allowed(read_allowed),
        .entry_taken(entry_taken),
        .read_grant(read_grant)
    );

    pg_trigger u_trigger (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .trigger_async(trigger),
        .trigger_pulse(trigger_pulse)
    );

    // Channels, each with its buffer
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic        buf_valid;
        logic [31:0] buf_data;
        logic        buf_pop;

        pg_gearbox #(
            .BUFFER_WORDS(BUFFER_WORDS)
        ) u_gearbox (
            .clk_link(clk_link),
            .rst_link_n(rst_link_n),
            .write_request(buffer_write[c]),
            .write_data(buffer_data),
            .overflow(buffer_overflow[c]),
            .read_pointer_link(read_pointer_link[POINTER_BITS*c +: POINTER_BITS]),
            .clk_core(clk_core),
            .rst_core_n(rst_core_n),
            .buf_valid(buf_valid),
            .buf_data(buf_data),
            .buf_pop(buf_pop),
            .fill(fill[POINTER_BITS*c +: POINTER_BITS]),
            .bist_enable(bist_en),
            .bist_write(buffer_bist_write),
            .bist_read(buffer_bist_read),
            .bist_address(buffer_bist_write_addr),
            .bist_read_address(buffer_bist_read_addr),
            .bist_data(buffer_bist_data),
            .bist_capture(buffer_bist_capture),
            .read_data(buffer_read_data[32*c +: 32])
        );

        pg_channel #(
            .LOOKAHEAD(pg_pkg::LOOKAHEAD)
        ) u_channel (
            .clk(clk_core),
            .rst_n(rst_core_n),
            .test_mode(test_mode),
            .desc_load(desc_load[c]),
            .desc_data(desc_data),
            .entry_taken(entry_taken[c]),
            .buf_valid(buf_valid),
            .buf_data(buf_data),
            .buf_pop(buf_pop),
            .trigger_pulse(trigger_pulse),
            .uis(uis[2*c +: 2]),
            .active(active[c]),
            .showing(showing[c]),
            .underrun(underrun[c])
        );
    end

    pg_out_packer u_out_packer (
        .clk_core(clk_core),
        .rst_n(rst_core_n),
        .ser_phase(ser_phase),
        .uis(uis),
        .showing(showing),
        .overflow_event(overflow_event),
        .mute(mute),
        .clk_ser(clk_ser),
        .ser_data(ser_data_functional),
        .ser_valid(ser_valid),
        .playback_stopped(playback_stopped)
    );

    // Scan outputs on the low serializer pins. The flow ties each scan_out
    // input to the last flop of its chain after placement.
    pg_scan_mux u_scan_mux (
        .test_mode(test_mode),
        .functional(ser_data_functional[15:0]),
        .scan_out(16'h0000),
        .pin(ser_data[15:0])
    );

    assign ser_data[31:16] = ser_data_functional[31:16];

    // Link events into the core domain
    assign link_overflow = fifo_overflow | (buffer_overflow != '0);

    pg_event_sync u_header_error_sync (
        .source_clk(clk_link),
        .source_rst_n(rst_link_n),
        .event_in(header_error_link),
        .target_clk(clk_core),
        .target_rst_n(rst_core_n),
        .event_out(header_error_event)
    );

    pg_event_sync u_overflow_sync (
        .source_clk(clk_link),
        .source_rst_n(rst_link_n),
        .event_in(link_overflow),
        .target_clk(clk_core),
        .target_rst_n(rst_core_n),
        .event_out(link_overflow_event)
    );

    pg_sync u_restart_seen_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(restart_seen_link),
        .q(restart_seen)
    );

    assign overflow_event = link_overflow_event | table_overflow;

    pg_spi_regs #(
        .BUFFER_WORDS(BUFFER_WORDS)
    ) u_spi_regs (
        .clk_spi(clk_spi),
        .rst_spi_n(rst_spi_n),
        .test_mode(test_mode),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .clk_core(clk_core),
        .rst_core_reg_n(rst_core_reg_n),
        .datapath_reset(datapath_reset),
        .mute(mute),
        .irq(irq),
        .header_error_event(header_error_event),
        .overflow_event(overflow_event),
        .underrun(underrun),
        .channel_active(active),
        .fill(fill),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail(bist_fail),
        .restart_seen(restart_seen),
        .link_ready(core_sees_link_ready),
        .playback_stopped(playback_stopped)
    );

    pg_mbist #(
        .BUFFER_WORDS(BUFFER_WORDS)
    ) u_mbist (
        .clk(clk_core),
        .rst_n(rst_core_reg_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .bist_en(bist_en),
        .bist_write_en(bist_write_en),
        .bist_read_en(bist_read_en),
        .bist_addr(bist_addr),
        .bist_write_data(bist_write_data),
        .buffer_write_en(buffer_bist_write),
        .buffer_read_en(buffer_bist_read),
        .buffer_write_addr(buffer_bist_write_addr),
        .buffer_read_addr(buffer_bist_read_addr),
        .buffer_write_data(buffer_bist_data),
        .buffer_capture_en(buffer_bist_capture),
        .buffer_read_data(buffer_read_data),
        .table_read_data(table_read_data),
        .done(bist_done),
        .pass(bist_pass),
        .fail(bist_fail)
    );

endmodule
