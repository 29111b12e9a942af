// Clocks, resets and mode decode

module pg_clock_reset (
    input  logic core_clk,
    input  logic link_clk,
    input  logic spi_sclk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic test_se,
    input  logic datapath_reset,

    output logic clk_core,
    output logic clk_link,
    output logic clk_spi,
    output logic clk_ser,
    output logic ser_phase,
    output logic ser_clk_out,

    output logic rst_core_reg_n,
    output logic rst_core_n,
    output logic rst_link_n,
    output logic rst_spi_n,
    output logic link_sees_core_ready,
    output logic core_sees_link_ready,

    output logic scan_en,
    output logic bist_mode
);

    logic datapath_rst_async_n;
    logic ser_div_q;
    logic ser_clk_q;

    // Mode decode
    assign scan_en   = test_mode & test_se;
    assign bist_mode = ~test_mode & test_se;

    // Clock selection, core clock everywhere in test mode
    assign clk_core = core_clk;

    pg_clock_mux u_link_clock_mux (
        .clk0(link_clk),
        .clk1(core_clk),
        .select(test_mode),
        .clk(clk_link)
    );

    pg_clock_mux u_spi_clock_mux (
        .clk0(spi_sclk),
        .clk1(core_clk),
        .select(test_mode),
        .clk(clk_spi)
    );

    // Divide the core clock by two for the output registers
    always_ff @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ser_div_q <= 1'b0;
            ser_phase <= 1'b0;
        end else begin
            ser_div_q <= ~ser_div_q;
            ser_phase <= ~ser_phase;
        end
    end

    pg_clock_mux u_ser_clock_mux (
        .clk0(ser_div_q),
        .clk1(core_clk),
        .select(test_mode),
        .clk(clk_ser)
    );

    // Forwarded clock rises 1.5 core periods after the output launch
    always_ff @(negedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ser_clk_q <= 1'b0;
        end else begin
            ser_clk_q <= ~ser_div_q;
        end
    end

    assign ser_clk_out = ser_clk_q;

    // Reset synchronizers. CONTROL is itself a scan register, so its bit must
    // not clear the synchronizers while a pattern shifts through it.
    assign datapath_rst_async_n = rst_n & (test_mode | ~datapath_reset);

    pg_reset_sync u_core_reg_reset_sync (
        .clk(clk_core),
        .rst_async_n(rst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_core_reg_n)
    );

    pg_reset_sync u_core_reset_sync (
        .clk(clk_core),
        .rst_async_n(datapath_rst_async_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_core_n)
    );

    pg_reset_sync u_link_reset_sync (
        .clk(clk_link),
        .rst_async_n(datapath_rst_async_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_link_n)
    );

    // The SPI frame logic has no free-running clock, so it takes the pad reset as is
    assign rst_spi_n = rst_n;

    // Each datapath domain learns when the other has left reset
    pg_sync u_core_ready_to_link (
        .clk(clk_link),
        .rst_n(rst_link_n),
        .d(rst_core_n),
        .q(link_sees_core_ready)
    );

    pg_sync u_link_ready_to_core (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(rst_link_n),
        .q(core_sees_link_ready)
    );

endmodule
