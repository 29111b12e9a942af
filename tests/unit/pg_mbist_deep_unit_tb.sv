// Memory BIST unit testbench, deep buffers

`timescale 1ns/1ps

module pg_mbist_deep_unit_tb;

    localparam int WORDS = 512;
    localparam int TABLE_WORDS = 256;
    localparam int BUFFER_BACKGROUNDS = 3;
    localparam int TABLE_BACKGROUNDS = 4;
    localparam int BUFFER_READS = BUFFER_BACKGROUNDS * 5 * WORDS;
    localparam int BUFFER_WRITES = BUFFER_BACKGROUNDS * 5 * WORDS;
    localparam int TABLE_OPERATIONS = TABLE_BACKGROUNDS * 10 * TABLE_WORDS;
    // w0 one cycle an address, four (r, w) elements and the last r0 two
    // cycles an address, a turnaround after every element but the last,
    // then the set-up and drain cycles
    localparam int BIST_CYCLES = BUFFER_BACKGROUNDS * (11 * WORDS + 6) - 1 + 6;
    localparam int CYCLE_LIMIT = 20000;
    localparam int MACROS = 9;

    logic         clk = 1'b0;
    logic         link_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         test_mode = 1'b0;
    logic         bist_mode = 1'b0;

    logic         bist_en;
    logic         bist_write_en;
    logic         bist_read_en;
    logic [7:0]   bist_addr;
    logic [63:0]  bist_write_data;
    logic         buffer_write_en;
    logic         buffer_read_en;
    logic [8:0]   buffer_write_addr;
    logic [8:0]   buffer_read_addr;
    logic [31:0]  buffer_write_data;
    logic         buffer_capture_en;
    logic [255:0] buffer_read_data;
    logic [63:0]  table_read_data;
    logic         done;
    logic         pass;
    logic [8:0]   fail;

    logic [255:0] buffer_dout;
    logic         checks_on = 1'b0;
    logic [63:0]  table_dout;

    // Clocks: core at 150 MHz, link at 100 MHz on the functional write ports
    always #3.3333 clk = ~clk;
    always #5.0 link_clk = ~link_clk;

    pg_mbist #(
        .BUFFER_WORDS(WORDS)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .bist_en(bist_en),
        .bist_write_en(bist_write_en),
        .bist_read_en(bist_read_en),
        .bist_addr(bist_addr),
        .bist_write_data(bist_write_data),
        .buffer_write_en(buffer_write_en),
        .buffer_read_en(buffer_read_en),
        .buffer_write_addr(buffer_write_addr),
        .buffer_read_addr(buffer_read_addr),
        .buffer_write_data(buffer_write_data),
        .buffer_capture_en(buffer_capture_en),
        .buffer_read_data(buffer_read_data),
        .table_read_data(table_read_data),
        .done(done),
        .pass(pass),
        .fail(fail)
    );

    // Buffers through their wrapper, so that its read checks run from the
    // first reset on
    for (genvar buffer = 0; buffer < 8; buffer++) begin : g_buffer
        pg_sram_2p #(
            .WORDS(WORDS)
        ) u_buffer (
            .write_clk(link_clk),
            .write_enable(1'b0),
            .write_address(9'h000),
            .write_data(32'h0000_0000),
            .read_clk(clk),
            .read_enable(1'b0),
            .read_address(9'h000),
            .read_data(buffer_dout[32 * buffer +: 32]),
            .bist_clk(clk),
            .bist_enable(bist_en),
            .bist_write(buffer_write_en),
            .bist_read(buffer_read_en),
            .bist_address(buffer_write_addr),
            .bist_read_address(buffer_read_addr),
            .bist_data(buffer_write_data),
            .read_rst_n(checks_on),
            .read_capture(1'b0),
            .bist_capture(buffer_capture_en)
        );
    end

    // Descriptor table: one port for both
    RM_IHPSG13_1P_256x64_c2_bm_bist u_table (
        .A_CLK(clk),
        .A_MEN(1'b0),
        .A_WEN(1'b0),
        .A_REN(1'b0),
        .A_ADDR(8'h00),
        .A_DIN(64'h0),
        .A_DLY(1'b1),
        .A_DOUT(table_dout),
        .A_BM(64'h0),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_write_en | bist_read_en),
        .A_BIST_WEN(bist_write_en),
        .A_BIST_REN(bist_read_en),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_write_data),
        .A_BIST_BM({64{1'b1}})
    );

    // Fault injection on one macro's data output
    // A fault address of -1 forces the bit on every word, otherwise only on that word.
    int   fault_macro = -1;
    int   fault_bit = 0;
    logic fault_value = 1'b0;
    int   fault_address = -1;
    logic [8:0] buffer_address_seen = 9'h000;
    logic [7:0] table_address_seen = 8'h00;

    always @(posedge clk) begin
        if (buffer_read_en) begin
            buffer_address_seen <= buffer_read_addr;
        end
        if (bist_read_en) begin
            table_address_seen <= bist_addr;
        end
    end

    always_comb begin
        buffer_read_data = buffer_dout;
        table_read_data  = table_dout;
        if (fault_macro == 8 && (fault_address < 0 || int'(table_address_seen) == fault_address)) begin
            table_read_data[fault_bit] = fault_value;
        end
        if (fault_macro >= 0 && fault_macro < 8 && (fault_address < 0 || int'(buffer_address_seen) == fault_address)) begin
            buffer_read_data[32 * fault_macro + fault_bit] = fault_value;
        end
    end

    // Backgrounds: all zeros, checkerboard, column stripes, row stripes
    function automatic logic [63:0] background_word(int background, int address);
        logic odd_address;
        odd_address = address[0];
        case (background)
            0: return 64'h0000_0000_0000_0000;
            1: return odd_address ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
            2: return 64'h5555_5555_5555_5555;
            default: return odd_address ? 64'h0000_0000_0000_0000 : 64'hFFFF_FFFF_FFFF_FFFF;
        endcase
    endfunction

    // Reference March C- sequences: the table's in one list, the buffers'
    // reads and writes in one list each
    typedef struct packed {
        logic        write;
        logic [8:0]  address;
        logic [63:0] data;
        logic        paired;
    } operation_t;

    operation_t table_ops [TABLE_OPERATIONS];
    operation_t buffer_reads [BUFFER_READS];
    operation_t buffer_writes [BUFFER_WRITES];

    task automatic add_element(input int words, input int background, input bit down, input int op_count,
                               input bit write0, input bit value0, input bit write1, input bit value1,
                               input bit split, inout int index, inout int read_index, inout int write_index);
        int address;
        for (int k = 0; k < words; k++) begin
            address = down ? words - 1 - k : k;
            for (int op = 0; op < op_count; op++) begin
                operation_t entry;
                logic value;
                entry.write   = (op == 0) ? write0 : write1;
                value         = (op == 0) ? value0 : value1;
                entry.address = 9'(address);
                entry.data    = value ? ~background_word(background, address) : background_word(background, address);
                entry.paired  = op_count == 2;
                if (!split) begin
                    table_ops[index++] = entry;
                end else if (entry.write) begin
                    buffer_writes[write_index++] = entry;
                end else begin
                    buffer_reads[read_index++] = entry;
                end
            end
        end
    endtask

    task automatic add_march(input int words, input int backgrounds, input bit split,
                             inout int index, inout int read_index, inout int write_index);
        for (int background = 0; background < backgrounds; background++) begin
            add_element(words, background, 1'b0, 1, 1'b1, 1'b0, 1'b0, 1'b0, split, index, read_index, write_index);
            add_element(words, background, 1'b0, 2, 1'b0, 1'b0, 1'b1, 1'b1, split, index, read_index, write_index);
            add_element(words, background, 1'b0, 2, 1'b0, 1'b1, 1'b1, 1'b0, split, index, read_index, write_index);
            add_element(words, background, 1'b1, 2, 1'b0, 1'b0, 1'b1, 1'b1, split, index, read_index, write_index);
            add_element(words, background, 1'b1, 2, 1'b0, 1'b1, 1'b1, 1'b0, split, index, read_index, write_index);
            add_element(words, background, 1'b1, 1, 1'b0, 1'b0, 1'b0, 1'b0, split, index, read_index, write_index);
        end
    endtask

    task automatic build_reference();
        int index = 0;
        int read_index = 0;
        int write_index = 0;
        add_march(TABLE_WORDS, TABLE_BACKGROUNDS, 1'b0, index, read_index, write_index);
        add_march(WORDS, BUFFER_BACKGROUNDS, 1'b1, index, read_index, write_index);
        if (index != TABLE_OPERATIONS || read_index != BUFFER_READS || write_index != BUFFER_WRITES) begin
            $fatal(1, "reference has %0d, %0d and %0d operations", index, read_index, write_index);
        end
    endtask

    // Bus monitors against the references, sampled between edges
    int cycle = 0;
    int table_index = 0;
    int read_index = 0;
    int write_index = 0;
    int table_errors = 0;
    int read_errors = 0;
    int write_errors = 0;
    int write_timing_errors = 0;
    int read_cycle [512];
    int last_read_cycle = -10;
    int close_reads = 0;
    int gated_edges = 0;

    always @(posedge dut.clk_bist) begin
        gated_edges++;
    end

    always @(negedge clk) begin
        cycle++;
        if (rst_n && (bist_write_en || bist_read_en)) begin
            if (!bist_en || (bist_write_en && bist_read_en) || table_index >= TABLE_OPERATIONS) begin
                table_errors++;
            end else if (bist_write_en != table_ops[table_index].write
                         || bist_addr != table_ops[table_index].address[7:0]
                         || (bist_write_en && bist_write_data != table_ops[table_index].data)) begin
                table_errors++;
            end
            table_index++;
        end
        if (rst_n && buffer_read_en) begin
            if (!bist_en || read_index >= BUFFER_READS || buffer_read_addr != buffer_reads[read_index].address) begin
                if (read_errors < 5) begin
                    $display("  read %0d: addr %03h, expected %03h", read_index, buffer_read_addr,
                             buffer_reads[read_index].address);
                end
                read_errors++;
            end
            if (cycle - last_read_cycle < 2) begin
                close_reads++;
            end
            last_read_cycle = cycle;
            read_cycle[buffer_read_addr] = cycle;
            read_index++;
        end
        if (rst_n && buffer_write_en) begin
            if (!bist_en || write_index >= BUFFER_WRITES || buffer_write_addr != buffer_writes[write_index].address
                || buffer_write_data != buffer_writes[write_index].data[31:0]) begin
                if (write_errors < 5) begin
                    $display("  write %0d: addr %03h data %08h, expected %03h %08h", write_index, buffer_write_addr,
                             buffer_write_data, buffer_writes[write_index].address,
                             buffer_writes[write_index].data[31:0]);
                end
                write_errors++;
            end else if (buffer_writes[write_index].paired && cycle - read_cycle[buffer_write_addr] != 2) begin
                if (write_timing_errors < 5) begin
                    $display("  write %0d of %03h %0d cycles after its read", write_index, buffer_write_addr,
                             cycle - read_cycle[buffer_write_addr]);
                end
                write_timing_errors++;
            end
            write_index++;
        end
    end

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

    // Pull rst_n low with an edge, also from the start of the simulation
    task automatic reset_dut(input logic mode);
        @(negedge clk);
        rst_n = 1'b1;
        #(1.0);
        rst_n = 1'b0;
        bist_mode = mode;
        repeat (3) @(negedge clk);
        checks_on = 1'b1;
        table_index = 0;
        read_index = 0;
        write_index = 0;
        table_errors = 0;
        read_errors = 0;
        write_errors = 0;
        write_timing_errors = 0;
        close_reads = 0;
        gated_edges = 0;
        rst_n = 1'b1;
    endtask

    // Run until done and return the core clock edges from reset release
    task automatic run_bist(output int cycles);
        reset_dut(1'b1);
        cycles = 0;
        while (!done && cycles < CYCLE_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
    endtask

    int cycles;
    int edges_at_done;

    initial begin
        build_reference();

        // Functional mode: the sequencer must stay idle
        $display("func mode: sequencer idle");
        reset_dut(1'b0);
        repeat (500) @(negedge clk);
        check(gated_edges == 0, "gated clock ran in func mode");
        check(!bist_en && !done && table_index == 0 && read_index == 0 && write_index == 0, "BIST active in func mode");

        // Clean run
        $display("bist mode: clean run");
        run_bist(cycles);
        $display("  done after %0d cycles; table %0d operations, buffers %0d reads and %0d writes; pass %0b, fail %03h",
                 cycles, table_index, read_index, write_index, pass, fail);
        check(done, "BIST did not finish");
        check(cycles == BIST_CYCLES, $sformatf("cycle count %0d, expected %0d", cycles, BIST_CYCLES));
        check(cycles < CYCLE_LIMIT, "cycle count over the limit");
        check(table_index == TABLE_OPERATIONS, $sformatf("%0d table operations, expected %0d", table_index, TABLE_OPERATIONS));
        check(read_index == BUFFER_READS, $sformatf("%0d buffer reads, expected %0d", read_index, BUFFER_READS));
        check(write_index == BUFFER_WRITES, $sformatf("%0d buffer writes, expected %0d", write_index, BUFFER_WRITES));
        check(table_errors == 0, $sformatf("%0d table operations differ from March C-", table_errors));
        check(read_errors == 0, $sformatf("%0d buffer reads differ from March C-", read_errors));
        check(write_errors == 0, $sformatf("%0d buffer writes differ from March C-", write_errors));
        check(write_timing_errors == 0, $sformatf("%0d (r, w) writes not two cycles after their read", write_timing_errors));
        check(close_reads == 0, $sformatf("%0d buffer reads one cycle after another", close_reads));
        check(pass && fail == 9'h000, "clean run did not pass");
        edges_at_done = gated_edges;
        repeat (100) @(negedge clk);
        check(gated_edges == edges_at_done, "gated clock kept running after done");
        check(done && pass && bist_en, "result or bist_en not held after done");

        // One faulty data bit per macro, over every word
        for (int macro = 0; macro < MACROS; macro++) begin
            fault_macro = macro;
            fault_bit = (macro * 7) % ((macro == 8) ? 64 : 32);
            fault_value = macro[0];
            fault_address = -1;
            run_bist(cycles);
            $display("bist mode: macro %0d bit %0d stuck at %0b: done %0b pass %0b fail %03h",
                     macro, fault_bit, fault_value, done, pass, fail);
            check(done && !pass && fail == 9'(1 << macro), $sformatf("stuck bit on macro %0d not isolated", macro));
        end

        // A single faulty cell in the table, and in the upper half of one buffer
        fault_macro = 8;
        fault_bit = 45;
        fault_value = 1'b1;
        fault_address = 8'hC3;
        run_bist(cycles);
        $display("bist mode: table word c3 bit 45 stuck at 1: fail %03h", fail);
        check(done && !pass && fail == 9'h100, "single table cell fault not isolated");

        fault_macro = 5;
        fault_bit = 0;
        fault_value = 1'b0;
        fault_address = 9'h1A5;
        run_bist(cycles);
        $display("bist mode: buffer 5 word 1a5 bit 0 stuck at 0: fail %03h", fail);
        check(done && !pass && fail == 9'h020, "single buffer cell fault not isolated");

        fault_macro = 2;
        fault_bit = 31;
        fault_value = 1'b1;
        fault_address = 9'h000;
        run_bist(cycles);
        $display("bist mode: buffer 2 word 000 bit 31 stuck at 1: fail %03h", fail);
        check(done && !pass && fail == 9'h004, "single buffer cell fault at word 0 not isolated");
        fault_macro = -1;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pg_mbist_deep_unit_tb failed");
        end
        $finish;
    end

endmodule
