// Pad ring and core of either part

    logic        core_clk_core;
    logic        rst_n_core;
    logic        trigger_core;
    logic        test_mode_core;
    logic        test_se_core;
    logic        link_clk_core;
    logic        link_valid_core;
    logic [23:0] link_data_core;
    logic        credit_valid_core;
    logic [2:0]  credit_channel_core;
    logic        credit_kind_core;
    logic [31:0] ser_data_core;
    logic        ser_valid_core;
    logic        ser_clk_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        spi_miso_core;
    logic        irq_core;

    // Control and clock inputs
    sg13g2_IOPadIn u_pad_core_clk (
        .pad(core_clk),
        .p2c(core_clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad(rst_n),
        .p2c(rst_n_core)
    );

    sg13g2_IOPadIn u_pad_trigger (
        .pad(trigger),
        .p2c(trigger_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad(test_mode),
        .p2c(test_mode_core)
    );

    sg13g2_IOPadIn u_pad_test_se (
        .pad(test_se),
        .p2c(test_se_core)
    );

    sg13g2_IOPadIn u_pad_link_clk (
        .pad(link_clk),
        .p2c(link_clk_core)
    );

    sg13g2_IOPadIn u_pad_link_valid (
        .pad(link_valid),
        .p2c(link_valid_core)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad(spi_sclk),
        .p2c(spi_sclk_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad(spi_cs_n),
        .p2c(spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad(spi_mosi),
        .p2c(spi_mosi_core)
    );

    // Link data inputs
    for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_link_data
        sg13g2_IOPadIn u_pad (
            .pad(link_data[bit_index]),
            .p2c(link_data_core[bit_index])
        );
    end

    // Outputs
    sg13g2_IOPadOut30mA u_pad_credit_valid (
        .pad(credit_valid),
        .c2p(credit_valid_core)
    );

    sg13g2_IOPadOut30mA u_pad_credit_kind (
        .pad(credit_kind),
        .c2p(credit_kind_core)
    );

    sg13g2_IOPadOut30mA u_pad_ser_valid (
        .pad(ser_valid),
        .c2p(ser_valid_core)
    );

    sg13g2_IOPadOut30mA u_pad_ser_clk (
        .pad(ser_clk),
        .c2p(ser_clk_core)
    );

    sg13g2_IOPadOut30mA u_pad_spi_miso (
        .pad(spi_miso),
        .c2p(spi_miso_core)
    );

    sg13g2_IOPadOut30mA u_pad_irq (
        .pad(irq),
        .c2p(irq_core)
    );

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_credit_channel
        sg13g2_IOPadOut30mA u_pad (
            .pad(credit_channel[bit_index]),
            .c2p(credit_channel_core[bit_index])
        );
    end

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_ser_data
        sg13g2_IOPadOut30mA u_pad (
            .pad(ser_data[bit_index]),
            .c2p(ser_data_core[bit_index])
        );
    end

    // Supply pads, one of each kind on every edge
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    pg_core #(
        .BUFFER_WORDS(BUFFER_WORDS)
    ) u_core (
        .core_clk(core_clk_core),
        .rst_n(rst_n_core),
        .trigger(trigger_core),
        .test_mode(test_mode_core),
        .test_se(test_se_core),
        .link_clk(link_clk_core),
        .link_valid(link_valid_core),
        .link_data(link_data_core),
        .credit_valid(credit_valid_core),
        .credit_channel(credit_channel_core),
        .credit_kind(credit_kind_core),
        .ser_data(ser_data_core),
        .ser_valid(ser_valid_core),
        .ser_clk(ser_clk_core),
        .spi_sclk(spi_sclk_core),
        .spi_cs_n(spi_cs_n_core),
        .spi_mosi(spi_mosi_core),
        .spi_miso(spi_miso_core),
        .irq(irq_core)
    );
