// Memory BIST unit testbench

`timescale 1ns/1ps

module pg_mbist_unit_tb;

    localparam int WORDS = 256;
    localparam int OPERATIONS = 4 * 10 * WORDS;
    localparam int BIST_CYCLES = 10246;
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
    logic [255:0] buffer_read_data;
    logic [63:0]  table_read_data;
    logic         done;
    logic         pass;
    logic [8:0]   fail;

    logic [255:0] buffer_dout;
    logic [63:0]  table_dout;

    // Clocks: core at 137.5 MHz, link at 100 MHz on the functional write ports
    always #3.636 clk = ~clk;
    always #5.0 link_clk = ~link_clk;

    pg_mbist dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .bist_en(bist_en),
        .bist_write_en(bist_write_en),
        .bist_read_en(bist_read_en),
        .bist_addr(bist_addr),
        .bist_write_data(bist_write_data),
        .buffer_read_data(buffer_read_data),
        .table_read_data(table_read_data),
        .done(done),
        .pass(pass),
        .fail(fail)
    );

    // Buffers: BIST writes on port A, BIST reads on port B, functional pins idle
    for (genvar buffer = 0; buffer < 8; buffer++) begin : g_buffer
        RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
            .A_CLK(link_clk),
            .A_MEN(1'b0),
            .A_WEN(1'b0),
            .A_REN(1'b0),
            .A_ADDR(8'h00),
            .A_DIN(32'h0000_0000),
            .A_DLY(1'b1),
            .A_DOUT(),
            .A_BM(32'h0000_0000),
            .A_BIST_CLK(clk),
            .A_BIST_EN(bist_en),
            .A_BIST_MEN(bist_write_en),
            .A_BIST_WEN(bist_write_en),
            .A_BIST_REN(1'b0),
            .A_BIST_ADDR(bist_addr),
            .A_BIST_DIN(bist_write_data[31:0]),
            .A_BIST_BM(32'hFFFF_FFFF),
            .B_CLK(clk),
            .B_MEN(1'b0),
            .B_WEN(1'b0),
            .B_REN(1'b0),
            .B_ADDR(8'h00),
            .B_DIN(32'h0000_0000),
            .B_DLY(1'b1),
            .B_DOUT(buffer_dout[32 * buffer +: 32]),
            .B_BM(32'h0000_0000),
            .B_BIST_CLK(clk),
            .B_BIST_EN(bist_en),
            .B_BIST_MEN(bist_read_en),
            .B_BIST_WEN(1'b0),
            .B_BIST_REN(bist_read_en),
            .B_BIST_ADDR(bist_addr),
            .B_BIST_DIN(32'h0000_0000),
            .B_BIST_BM(32'h0000_0000)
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
    logic [7:0] read_address_seen = 8'h00;

    always @(posedge clk) begin
        if (bist_read_en) begin
            read_address_seen <= bist_addr;
        end
    end

    always_comb begin
        buffer_read_data = buffer_dout;
        table_read_data  = table_dout;
        if (fault_macro >= 0 && (fault_address < 0 || int'(read_address_seen) == fault_address)) begin
            if (fault_macro == 8) begin
                table_read_data[fault_bit] = fault_value;
            end else begin
                buffer_read_data[32 * fault_macro + fault_bit] = fault_value;
            end
        end
    end

    // Reference March C- sequence
    typedef struct packed {
        logic        write;
        logic [7:0]  address;
        logic [63:0] data;
    } operation_t;

    operation_t expected_ops [OPERATIONS];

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

    // Each element: direction, then up to two operations as (write, value)
    task automatic add_element(input int background, input bit down, input int op_count,
                               input bit write0, input bit value0, input bit write1, input bit value1,
                               inout int index);
        int address;
        for (int k = 0; k < WORDS; k++) begin
            address = down ? WORDS - 1 - k : k;
            for (int op = 0; op < op_count; op++) begin
                logic write;
                logic value;
                write = (op == 0) ? write0 : write1;
                value = (op == 0) ? value0 : value1;
                expected_ops[index].write   = write;
                expected_ops[index].address = 8'(address);
                expected_ops[index].data    = value ? ~background_word(background, address) : background_word(background, address);
                index++;
            end
        end
    endtask

    task automatic build_reference();
        int index;
        index = 0;
        for (int background = 0; background < 4; background++) begin
            add_element(background, 1'b0, 1, 1'b1, 1'b0, 1'b0, 1'b0, index);
            add_element(background, 1'b0, 2, 1'b0, 1'b0, 1'b1, 1'b1, index);
            add_element(background, 1'b0, 2, 1'b0, 1'b1, 1'b1, 1'b0, index);
            add_element(background, 1'b1, 2, 1'b0, 1'b0, 1'b1, 1'b1, index);
            add_element(background, 1'b1, 2, 1'b0, 1'b1, 1'b1, 1'b0, index);
            add_element(background, 1'b1, 1, 1'b0, 1'b0, 1'b0, 1'b0, index);
        end
        if (index != OPERATIONS) begin
            $fatal(1, "reference has %0d operations, expected %0d", index, OPERATIONS);
        end
    endtask

    // Bus monitor against the reference
    int op_index = 0;
    int bus_errors = 0;
    int gated_edges = 0;

    always @(posedge dut.clk_bist) begin
        gated_edges++;
    end

    always @(negedge clk) begin
        if (rst_n && (bist_write_en || bist_read_en)) begin
            if (!bist_en || (bist_write_en && bist_read_en) || op_index >= OPERATIONS) begin
                bus_errors++;
            end else if (bist_write_en != expected_ops[op_index].write
                         || bist_addr != expected_ops[op_index].address
                         || (bist_write_en && bist_write_data != expected_ops[op_index].data)) begin
                if (bus_errors < 5) begin
                    $display("  op %0d: %s addr %02h data %016h, expected %s addr %02h data %016h", op_index,
                             bist_write_en ? "w" : "r", bist_addr, bist_write_data,
                             expected_ops[op_index].write ? "w" : "r", expected_ops[op_index].address,
                             expected_ops[op_index].data);
                end
                bus_errors++;
            end
            op_index++;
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
        op_index = 0;
        bus_errors = 0;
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
        check(!bist_en && !done && op_index == 0, "BIST active in func mode");

        // Clean run
        $display("bist mode: clean run");
        run_bist(cycles);
        $display("  done after %0d cycles, %0d operations, pass %0b, fail %03h", cycles, op_index, pass, fail);
        check(done, "BIST did not finish");
        check(cycles == BIST_CYCLES, $sformatf("cycle count %0d, expected %0d", cycles, BIST_CYCLES));
        check(cycles < CYCLE_LIMIT, "cycle count over the limit");
        check(op_index == OPERATIONS, $sformatf("%0d operations issued, expected %0d", op_index, OPERATIONS));
        check(bus_errors == 0, $sformatf("%0d operations differ from March C-", bus_errors));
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

        // A single faulty cell in the table's upper half and in one buffer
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
        fault_address = 8'h2A;
        run_bist(cycles);
        $display("bist mode: buffer 5 word 2a bit 0 stuck at 0: fail %03h", fail);
        check(done && !pass && fail == 9'h020, "single buffer cell fault not isolated");
        fault_macro = -1;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pg_mbist_unit_tb failed");
        end
        $finish;
    end

endmodule
