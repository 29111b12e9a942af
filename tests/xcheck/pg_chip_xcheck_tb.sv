// Reset X check testbench

`timescale 1ns/1ps

module pg_chip_xcheck_tb;

    localparam real CORE_HALF = 3.63635;
    localparam real LINK_HALF = 5.0;
    localparam real LINK_OFFSET = 3.217;
    localparam int RESET_CYCLES = 8;
    localparam int WATCH_CYCLES = 400;
    localparam int OUTPUTS = 7;
    localparam int REPORTS_PER_OUTPUT = 3;

    logic core_clk = 1'b0;
    logic link_clk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode;
    logic test_se;
    logic [23:0] link_data = '0;
    wire         credit_valid;
    wire  [2:0]  credit_channel;
    wire         credit_kind;
    wire  [31:0] ser_data;
    wire         ser_valid;
    wire         ser_clk;
    wire         spi_miso;
    wire         irq;

`ifdef PG_CHIP_DEEP
    pg_chip_deep dut (
`else
    pg_chip dut (
`endif
        .core_clk(core_clk),
        .rst_n(rst_n),
        .trigger(1'b0),
        .test_mode(test_mode),
        .test_se(test_se),
        .link_clk(link_clk),
        .link_valid(1'b0),
        .link_data(link_data),
        .credit_valid(credit_valid),
        .credit_channel(credit_channel),
        .credit_kind(credit_kind),
        .ser_data(ser_data),
        .ser_valid(ser_valid),
        .ser_clk(ser_clk),
        .spi_sclk(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .irq(irq)
    );

    // Free-running core and link clocks
    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(LINK_OFFSET);
        forever #(LINK_HALF) link_clk = ~link_clk;
    end

    string names [OUTPUTS] = '{"credit_valid", "credit_kind", "credit_channel", "ser_valid", "ser_clk",
                               "spi_miso", "irq"};
    int unknown_samples [OUTPUTS];

    // Return the control outputs that hold an X or Z bit, one flag an output
    function automatic logic [OUTPUTS-1:0] unknown_outputs();
        return {$isunknown(irq), $isunknown(spi_miso), $isunknown(ser_clk), $isunknown(ser_valid),
                $isunknown(credit_channel), $isunknown(credit_kind), $isunknown(credit_valid)};
    endfunction

    initial begin
        string mode;
        logic [OUTPUTS-1:0] unknown;
        int samples = 0;
        int before_reset = 0;

        // Set the mode pins
        if (!$value$plusargs("mode=%s", mode)) begin
            mode = "func";
        end
        if (mode == "func") begin
            test_mode = 1'b0;
            test_se = 1'b0;
        end else if (mode == "bist") begin
            test_mode = 1'b0;
            test_se = 1'b1;
        end else begin
            $display("xcheck: unknown mode %s", mode);
            $fatal(1);
        end
        $display("xcheck: mode %s, test_mode %b, test_se %b", mode, test_mode, test_se);

        // Look at the outputs from X, before the first clock edge
        #(1.0);
        unknown = unknown_outputs();
        for (int i = 0; i < OUTPUTS; i++) begin
            before_reset += unknown[i];
        end
        $display("xcheck: %0d of %0d control outputs unknown before reset at %0.1f ns", before_reset, OUTPUTS, $realtime);

        // Hold reset with the clocks running, then release it
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;
        $display("xcheck: reset released at %0.1f ns after %0d core cycles", $realtime, RESET_CYCLES);

        // Sample every output on both core clock edges
        repeat (2 * WATCH_CYCLES) begin
            @(core_clk);
            #0.5;
            unknown = unknown_outputs();
            samples++;
            for (int i = 0; i < OUTPUTS; i++) begin
                if (unknown[i]) begin
                    unknown_samples[i]++;
                    if (unknown_samples[i] <= REPORTS_PER_OUTPUT) begin
                        $display("xcheck: %s unknown at %0.1f ns", names[i], $realtime);
                    end
                end
            end
        end

        for (int i = 0; i < OUTPUTS; i++) begin
            $display("xcheck: output %s unknown in %0d of %0d samples", names[i], unknown_samples[i], samples);
        end
        $display("xcheck: done at %0.1f ns", $realtime);
        $finish;
    end

endmodule
