// SPI register port unit testbench

`timescale 1ns/1ps

module pg_spi_unit_tb;

    localparam real SCLK_HALF = 20.0;
    localparam real CORE_HALF = 3.63636;
    localparam real CORE_PERIOD = 2.0 * CORE_HALF;
    localparam int  PHASES = 8;

    localparam logic [6:0] ID                = 7'h00;
    localparam logic [6:0] CONTROL           = 7'h01;
    localparam logic [6:0] STATUS            = 7'h02;
    localparam logic [6:0] IRQ_ENABLE        = 7'h03;
    localparam logic [6:0] UNDERRUN_CHANNELS = 7'h04;
    localparam logic [6:0] CHANNEL_ACTIVE    = 7'h05;
    localparam logic [6:0] BIST_RESULT       = 7'h06;
    localparam logic [6:0] LINK_STATE        = 7'h07;
    localparam logic [6:0] FILL              = 7'h10;
    localparam logic [6:0] UNDERRUN_COUNT    = 7'h18;

    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        spi_miso;
    logic        rst_n = 1'b1;
    logic        clk_core = 1'b0;
    logic        core_running = 1'b1;
    logic        rst_core_reg_n;
    logic        datapath_reset;
    logic        irq;

    logic        header_error_pulse = 1'b0;
    logic        header_error_collide = 1'b0;
    logic        header_error_event;
    logic        overflow_event = 1'b0;
    logic [7:0]  underrun_drive = 8'h00;
    logic [7:0]  underrun_collide = 8'h00;
    logic [7:0]  underrun;
    logic [7:0]  channel_active = 8'h00;
    logic [71:0] fill = '0;
    logic        bist_done = 1'b0;
    logic        bist_pass = 1'b0;
    logic [8:0]  bist_fail = 9'h000;
    logic        restart_seen = 1'b0;
    logic        link_ready = 1'b0;

    assign header_error_event = header_error_pulse | header_error_collide;
    assign underrun           = underrun_drive | underrun_collide;

    // Core clock, which the test can stop
    initial begin
        forever begin
            #(CORE_HALF);
            clk_core = core_running ? ~clk_core : 1'b0;
        end
    end

    // Core register reset as the clock and reset unit makes it
    pg_reset_sync u_core_reg_reset_sync (
        .clk(clk_core),
        .rst_async_n(rst_n),
        .test_mode(1'b0),
        .test_rst_n(rst_n),
        .rst_n(rst_core_reg_n)
    );

    pg_spi_regs dut (
        .clk_spi(spi_sclk),
        .rst_spi_n(rst_n),
        .test_mode(1'b0),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .clk_core(clk_core),
        .rst_core_reg_n(rst_core_reg_n),
        .datapath_reset(datapath_reset),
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
        .link_ready(link_ready)
    );

    // Checks
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // One SPI frame as the master drives it
    // MOSI changes on the falling edge, MISO is sampled just before each rising edge.
    // After the last edge chip select rises after cs_delay, and stays high for cs_high.
    task automatic spi_frame(input logic [31:0] mosi_word, input int edges, input real cs_delay,
                             output logic [31:0] miso_word);
        miso_word = 32'h0000_0000;
        spi_cs_n = 1'b0;
        for (int k = 0; k < edges; k++) begin
            spi_mosi = mosi_word[31 - k];
            #(SCLK_HALF);
            miso_word[31 - k] = spi_miso;
            spi_sclk = 1'b1;
            if (k == edges - 1) begin
                #(cs_delay);
                spi_cs_n = 1'b1;
                if (cs_delay < SCLK_HALF) begin
                    #(SCLK_HALF - cs_delay);
                end
            end else begin
                #(SCLK_HALF);
            end
            spi_sclk = 1'b0;
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCLK_HALF + 3.0);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input real cs_delay = 20.0);
        logic [31:0] miso_word;
        spi_frame({1'b1, address, 8'h00, data}, 32, cs_delay, miso_word);
        check(miso_word == 32'h0000_0000, $sformatf("write to %02h drove MISO %08h", address, miso_word));
    endtask

    task automatic spi_read(input logic [6:0] address, output logic ready, output logic [15:0] data);
        logic [31:0] miso_word;
        spi_frame({1'b0, address, 8'hA5, 16'h5AC3}, 32, 20.0, miso_word);
        ready = miso_word[16];
        data  = miso_word[15:0];
        check(miso_word[31:17] == 15'h0000, $sformatf("read of %02h: MISO bits 31:17 = %04h", address, miso_word[31:17]));
        check(ready || data == 16'h0000, $sformatf("read of %02h not ready but data %04h", address, data));
    endtask

    task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string what);
        logic        ready;
        logic [15:0] data;
        spi_read(address, ready, data);
        check(ready && data == expected,
              $sformatf("%s: read %02h gave ready %0b data %04h, expected %04h", what, address, ready, data, expected));
    endtask

    task automatic expect_not_ready(input logic [6:0] address, input string what);
        logic        ready;
        logic [15:0] data;
        spi_read(address, ready, data);
        check(!ready && data == 16'h0000, $sformatf("%s: read %02h gave ready %0b data %04h", what, address, ready, data));
    endtask

    // Core-side stimulus, driven between core clock edges
    task automatic core_cycles(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic pulse_header_error();
        @(negedge clk_core);
        header_error_pulse = 1'b1;
        @(negedge clk_core);
        header_error_pulse = 1'b0;
    endtask

    task automatic pulse_overflow();
        @(negedge clk_core);
        overflow_event = 1'b1;
        @(negedge clk_core);
        overflow_event = 1'b0;
    endtask

    task automatic drive_underrun(input logic [7:0] channels, input int cycles);
        @(negedge clk_core);
        underrun_drive = channels;
        repeat (cycles) @(negedge clk_core);
        underrun_drive = 8'h00;
    endtask

    // Hardware set in exactly the cycle that the SPI write clears the bit
    logic       collide_armed = 1'b0;
    logic [1:0] collide_kind = 2'd0;

    initial forever @(negedge clk_core) begin
        header_error_collide = 1'b0;
        underrun_collide     = 8'h00;
        if (collide_armed && dut.u_registers.write_strobe) begin
            collide_armed = 1'b0;
            if (collide_kind == 2'd0) begin
                header_error_collide = 1'b1;
            end else begin
                underrun_collide = 8'h10;
            end
        end
    end

    // Pull rst_n low with an edge, also from the start of the simulation
    task automatic apply_reset();
        spi_cs_n = 1'b1;
        spi_sclk = 1'b0;
        rst_n = 1'b1;
        #(1.0);
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
    endtask

    logic [31:0] miso_word;

    initial begin
        // First frame after reset: a write, with chip select falling 2 ns after rst_n rises
        $display("first frame after rst_n");
        apply_reset();
        #(2.0);
        spi_write(IRQ_ENABLE, 16'h0006);
        expect_read(IRQ_ENABLE, 16'h0006, "first frame write");

        apply_reset();
        #(2.0);
        expect_read(ID, 16'h5047, "first frame read");
        expect_read(IRQ_ENABLE, 16'h000F, "IRQ_ENABLE reset value");

        // Every register written and read back
        $display("write and read back every register");
        spi_write(ID, 16'hFFFF);
        expect_read(ID, 16'h5047, "ID ignores writes");

        spi_write(CONTROL, 16'hFFFF);
        expect_read(CONTROL, 16'h0003, "CONTROL set");
        check(datapath_reset, "datapath_reset not driven by CONTROL");
        spi_write(CONTROL, 16'hFFFE);
        expect_read(CONTROL, 16'h0002, "CONTROL cleared");
        check(!datapath_reset, "datapath_reset stuck");

        expect_read(STATUS, 16'h0000, "STATUS after reset");
        spi_write(STATUS, 16'hFFFF);
        expect_read(STATUS, 16'h0000, "STATUS ignores writes of 1 when clear");

        spi_write(IRQ_ENABLE, 16'hFFF5);
        expect_read(IRQ_ENABLE, 16'h0005, "IRQ_ENABLE low bits");
        spi_write(IRQ_ENABLE, 16'h000A);
        expect_read(IRQ_ENABLE, 16'h000A, "IRQ_ENABLE other bits");

        expect_read(UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS after reset");

        channel_active = 8'hA5;
        spi_write(CHANNEL_ACTIVE, 16'h0000);
        expect_read(CHANNEL_ACTIVE, 16'h00A5, "CHANNEL_ACTIVE");
        channel_active = 8'h3C;
        expect_read(CHANNEL_ACTIVE, 16'h003C, "CHANNEL_ACTIVE follows");

        bist_pass = 1'b0;
        bist_fail = 9'h155;
        bist_done = 1'b1;
        spi_write(BIST_RESULT, 16'h0000);
        expect_read(BIST_RESULT, 16'h8155, "BIST_RESULT failing");
        expect_read(STATUS, 16'h0008, "STATUS.BIST_DONE set by done");
        spi_write(STATUS, 16'h0008);
        expect_read(STATUS, 16'h0000, "STATUS.BIST_DONE cleared while done stays high");
        bist_done = 1'b0;
        bist_fail = 9'h000;
        core_cycles(2);
        bist_pass = 1'b1;
        bist_done = 1'b1;
        expect_read(BIST_RESULT, 16'hC000, "BIST_RESULT passing");
        expect_read(STATUS, 16'h0008, "STATUS.BIST_DONE set again");
        spi_write(STATUS, 16'h0008);

        restart_seen = 1'b1;
        link_ready = 1'b0;
        spi_write(LINK_STATE, 16'h0000);
        expect_read(LINK_STATE, 16'h0001, "LINK_STATE restart seen");
        link_ready = 1'b1;
        expect_read(LINK_STATE, 16'h0003, "LINK_STATE both");

        for (int channel = 0; channel < 8; channel++) begin
            fill[9 * channel +: 9] = 9'(channel == 7 ? 256 : 37 * channel + 5);
        end
        for (int channel = 0; channel < 8; channel++) begin
            spi_write(FILL + 7'(channel), 16'hFFFF);
            expect_read(FILL + 7'(channel), 16'(fill[9 * channel +: 9]), $sformatf("FILL %0d", channel));
        end

        for (int channel = 0; channel < 8; channel++) begin
            drive_underrun(8'(1 << channel), channel + 1);
        end
        for (int channel = 0; channel < 8; channel++) begin
            spi_write(UNDERRUN_COUNT + 7'(channel), 16'hFFFF);
            expect_read(UNDERRUN_COUNT + 7'(channel), 16'(2 * (channel + 1)), $sformatf("UNDERRUN_COUNT %0d", channel));
        end

        expect_read(7'h08, 16'h0000, "unlisted 08");
        expect_read(7'h0F, 16'h0000, "unlisted 0f");
        spi_write(7'h20, 16'hFFFF);
        expect_read(7'h20, 16'h0000, "unlisted 20");
        expect_read(7'h7F, 16'h0000, "unlisted 7f");
        expect_read(IRQ_ENABLE, 16'h000A, "IRQ_ENABLE kept over unlisted writes");
        expect_read(CONTROL, 16'h0002, "CONTROL kept over unlisted writes");

        // W1C and the interrupt
        $display("W1C and irq");
        expect_read(STATUS, 16'h0004, "STATUS.UNDERRUN from the counters");
        expect_read(UNDERRUN_CHANNELS, 16'h00FF, "UNDERRUN_CHANNELS all");
        spi_write(UNDERRUN_CHANNELS, 16'h005A);
        expect_read(UNDERRUN_CHANNELS, 16'h00A5, "UNDERRUN_CHANNELS partly cleared");
        spi_write(UNDERRUN_CHANNELS, 16'hFFFF);
        expect_read(UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS cleared");
        spi_write(STATUS, 16'h0004);
        expect_read(STATUS, 16'h0000, "STATUS.UNDERRUN cleared");

        spi_write(IRQ_ENABLE, 16'h000F);
        core_cycles(2);
        check(!irq, "irq with STATUS clear");
        pulse_header_error();
        pulse_overflow();
        core_cycles(2);
        check(irq, "irq not raised by STATUS");
        expect_read(STATUS, 16'h0003, "STATUS header error and overflow");
        spi_write(IRQ_ENABLE, 16'h0004);
        core_cycles(2);
        check(!irq, "irq raised by disabled bits");
        spi_write(IRQ_ENABLE, 16'h0002);
        core_cycles(2);
        check(irq, "irq not raised by OVERFLOW");
        spi_write(STATUS, 16'h0002);
        core_cycles(2);
        check(!irq, "irq not cleared with OVERFLOW");
        expect_read(STATUS, 16'h0001, "STATUS.OVERFLOW cleared alone");

        // Hardware set wins over a clear in the same cycle
        collide_kind = 2'd0;
        collide_armed = 1'b1;
        spi_write(STATUS, 16'h0001);
        check(!collide_armed, "STATUS collision not reached");
        expect_read(STATUS, 16'h0001, "HEADER_ERROR set and cleared in one cycle stays set");
        spi_write(STATUS, 16'h0001);
        expect_read(STATUS, 16'h0000, "HEADER_ERROR cleared afterwards");

        drive_underrun(8'h10, 1);
        expect_read(UNDERRUN_CHANNELS, 16'h0010, "UNDERRUN_CHANNELS bit 4 set");
        collide_kind = 2'd1;
        collide_armed = 1'b1;
        spi_write(UNDERRUN_CHANNELS, 16'h0010);
        check(!collide_armed, "UNDERRUN_CHANNELS collision not reached");
        expect_read(UNDERRUN_CHANNELS, 16'h0010, "underrun set and cleared in one cycle stays set");
        collide_kind = 2'd0;
        spi_write(UNDERRUN_CHANNELS, 16'h0010);
        expect_read(UNDERRUN_CHANNELS, 16'h0000, "UNDERRUN_CHANNELS cleared afterwards");
        expect_read(UNDERRUN_COUNT + 7'd4, 16'h000E, "UNDERRUN_COUNT 4 after collisions");

        // Saturation of an underrun counter
        $display("underrun count saturation");
        drive_underrun(8'h01, 32766);
        expect_read(UNDERRUN_COUNT, 16'hFFFE, "UNDERRUN_COUNT 0 at the last even value");
        drive_underrun(8'h01, 1);
        expect_read(UNDERRUN_COUNT, 16'hFFFF, "UNDERRUN_COUNT 0 saturated");
        drive_underrun(8'h01, 5);
        expect_read(UNDERRUN_COUNT, 16'hFFFF, "UNDERRUN_COUNT 0 stays saturated");
        expect_read(UNDERRUN_COUNT + 7'd1, 16'h0004, "UNDERRUN_COUNT 1 untouched");

        // Chip select raised right after the last edge, at several core clock phases
        $display("chip select at the last edge over %0d core clock phases", PHASES);
        for (int phase = 0; phase < PHASES; phase++) begin
            @(posedge clk_core);
            #(CORE_PERIOD * phase / PHASES);
            spi_write(IRQ_ENABLE, 16'(phase % 16), 0.0);
            spi_write(CONTROL, 16'(phase % 2), 1.0);
            spi_write(UNDERRUN_CHANNELS, 16'h0000, 0.0);
            expect_read(IRQ_ENABLE, 16'(phase % 16), $sformatf("phase %0d, chip select at the edge", phase));
            expect_read(CONTROL, 16'(phase % 2), $sformatf("phase %0d, chip select 1 ns after the edge", phase));
        end
        spi_write(CONTROL, 16'h0000);

        // Frames cut short do nothing
        $display("frames cut short");
        spi_write(IRQ_ENABLE, 16'h0009);
        for (int edges = 1; edges < 32; edges += 3) begin
            spi_frame({1'b1, IRQ_ENABLE, 8'h00, 16'h0006}, edges, 5.0, miso_word);
            check(miso_word == 32'h0000_0000, $sformatf("write cut after %0d edges drove MISO", edges));
        end
        spi_frame({1'b1, IRQ_ENABLE, 8'h00, 16'h0006}, 31, 5.0, miso_word);
        spi_frame({1'b1, CONTROL, 8'h00, 16'h0001}, 31, 5.0, miso_word);
        expect_read(IRQ_ENABLE, 16'h0009, "IRQ_ENABLE after cut writes");
        expect_read(CONTROL, 16'h0000, "CONTROL after a cut write");
        spi_frame({1'b0, ID, 8'h00, 16'h0000}, 10, 5.0, miso_word);
        spi_frame({1'b0, FILL, 8'h00, 16'h0000}, 20, 5.0, miso_word);
        expect_read(ID, 16'h5047, "read after cut reads");

        // Reads while the core is held in reset by a stopped clock
        $display("reads while the core is in reset or stopped");
        core_running = 1'b0;
        apply_reset();
        #(100.0);
        check(!rst_core_reg_n, "core left reset without a clock");
        expect_not_ready(ID, "core in reset, first read");
        expect_not_ready(ID, "core in reset, second read");
        expect_not_ready(IRQ_ENABLE, "core in reset, third read");
        core_running = 1'b1;
        core_cycles(4);
        expect_read(ID, 16'h5047, "core out of reset");
        expect_read(IRQ_ENABLE, 16'h000F, "IRQ_ENABLE reset value after restart");

        spi_write(IRQ_ENABLE, 16'h0003);
        core_running = 1'b0;
        #(100.0);
        expect_not_ready(IRQ_ENABLE, "core clock stopped, first read");
        expect_not_ready(ID, "core clock stopped, second read");
        core_running = 1'b1;
        core_cycles(4);
        expect_read(IRQ_ENABLE, 16'h0003, "core clock running again");
        expect_read(ID, 16'h5047, "core clock running again, ID");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pg_spi_unit_tb failed");
        end
        $finish;
    end

endmodule
