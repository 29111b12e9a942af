// Gearbox unit testbench

`timescale 1ns/1ps

module pg_gearbox_deep_unit_tb;

    parameter int BUFFER_WORDS = 512;
    localparam int POINTER_BITS = $clog2(BUFFER_WORDS) + 1;
    localparam int READ_EDGES = (BUFFER_WORDS == 512) ? 2 : 1;
    localparam int WORDS_TO_STREAM = 5000;

    logic                    clk_link = 1'b0;
    logic                    clk_core = 1'b0;
    logic                    rst_link_n = 1'b0;
    logic                    rst_core_n = 1'b0;
    logic                    write_request = 1'b0;
    logic [31:0]             write_data = '0;
    logic                    overflow;
    logic [POINTER_BITS-1:0] read_pointer_link;
    logic                    buf_valid;
    logic [31:0]             buf_data;
    logic                    buf_pop = 1'b0;
    logic [POINTER_BITS-1:0] fill;
    logic [31:0]             read_data;

    // Clocks: core at 150 MHz, link at 100 MHz
    always #3.3333 clk_core = ~clk_core;
    always #5.0 clk_link = ~clk_link;

    pg_gearbox #(
        .BUFFER_WORDS(BUFFER_WORDS)
    ) dut (
        .clk_link(clk_link),
        .rst_link_n(rst_link_n),
        .write_request(write_request),
        .write_data(write_data),
        .overflow(overflow),
        .read_pointer_link(read_pointer_link),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .buf_valid(buf_valid),
        .buf_data(buf_data),
        .buf_pop(buf_pop),
        .fill(fill),
        .bist_enable(1'b0),
        .bist_write(1'b0),
        .bist_read(1'b0),
        .bist_address('0),
        .bist_read_address('0),
        .bist_data(32'h0000_0000),
        .bist_capture(1'b0),
        .read_data(read_data)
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

    // Scoreboard of words written and taken
    logic [31:0] written [$];
    int words_written = 0;
    int words_taken = 0;
    int order_errors = 0;
    int overflows = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && buf_pop && buf_valid) begin
            if (written.size() == 0 || buf_data != written[0]) begin
                if (order_errors < 5) begin
                    $display("  word %0d taken as %08h, expected %08h", words_taken, buf_data,
                             written.size() ? written[0] : 32'hx);
                end
                order_errors++;
            end
            if (written.size() != 0) begin
                void'(written.pop_front());
            end
            words_taken++;
        end
    end

    always @(posedge clk_link) begin
        if (rst_link_n && overflow) begin
            overflows++;
        end
    end

    // Read timing at the macro: no read on the edge after a read, and the
    // capture register loads exactly READ_EDGES edges after each read edge
    logic [2:0] read_history = '0;
    int back_to_back_reads = 0;
    int misplaced_captures = 0;
    int reads_seen = 0;

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (dut.read_enable) begin
                reads_seen++;
            end
            if (BUFFER_WORDS == 512 && dut.read_enable && read_history[0]) begin
                back_to_back_reads++;
            end
            if (BUFFER_WORDS == 512 && dut.head_capture != read_history[READ_EDGES-1]) begin
                misplaced_captures++;
            end
            read_history <= {read_history[1:0], dut.read_enable};
        end
    end

    // The link side must never see a word freed before the channel took it
    int early_frees = 0;

    always @(posedge clk_link) begin
        if (rst_link_n && (words_taken - int'(read_pointer_link) + 2 * BUFFER_WORDS) % (2 * BUFFER_WORDS) > BUFFER_WORDS) begin
            if (early_frees < 3) begin
                $display("  link pointer %0d with %0d words taken", read_pointer_link, words_taken);
            end
            early_frees++;
        end
    end

    // Largest fill seen
    int fill_max = 0;

    always @(posedge clk_core) begin
        if (int'(fill) > fill_max) begin
            fill_max = int'(fill);
        end
    end

    // Write one word on the link side and keep it unless it overflowed. The
    // data follow the request by one link cycle, as from the link receiver.
    task automatic write_word();
        @(negedge clk_link);
        write_request = 1'b1;
        @(negedge clk_link);
        write_request = 1'b0;
        write_data = $urandom();
        if (!overflow) begin
            written.push_back(write_data);
            words_written++;
        end
    endtask

    // Take the head word when it is valid, at random at most once in
    // pop_gap + 1 core cycles, or once on request
    int pop_gap = 0;
    bit popping = 1'b0;
    bit pop_once = 1'b0;

    always @(negedge clk_core) begin
        buf_pop = 1'b0;
        if (buf_valid && (pop_once || (popping && ($urandom() % (pop_gap + 1)) == 0))) begin
            buf_pop = 1'b1;
            pop_once = 1'b0;
        end
    end

    // Time from a pop to the next head word, in core cycles
    int refill_cycles = 0;

    task automatic measure_refill(output int cycles);
        cycles = 0;
        @(posedge clk_core);
        pop_once = 1'b1;
        while (pop_once) @(posedge clk_core);
        @(negedge clk_core);
        while (!buf_valid) begin
            @(negedge clk_core);
            cycles++;
        end
    endtask

    initial begin
        $display("gearbox with %0d-word buffer", BUFFER_WORDS);

        // Reset both sides
        repeat (4) @(posedge clk_link);
        rst_link_n = 1'b1;
        rst_core_n = 1'b1;
        repeat (10) @(posedge clk_link);

        // Fill to the depth with nothing taken, then overflow
        $display("fill to %0d words and overflow", BUFFER_WORDS);
        for (int i = 0; i < BUFFER_WORDS + 8; i++) begin
            write_word();
        end
        repeat (20) @(posedge clk_core);
        $display("  FILL %0d, %0d words kept, %0d overflows", fill, words_written, overflows);
        check(words_written == BUFFER_WORDS, $sformatf("%0d words kept, expected %0d", words_written, BUFFER_WORDS));
        check(overflows == 8, $sformatf("%0d overflows, expected 8", overflows));
        check(int'(fill) == BUFFER_WORDS, $sformatf("FILL %0d, expected %0d", fill, BUFFER_WORDS));
        check(buf_valid && buf_data == written[0], "head word is not the first word written");

        // Head word refill time after a pop
        measure_refill(refill_cycles);
        $display("  next head word %0d core cycles after a pop", refill_cycles);
        check(refill_cycles == 2 + READ_EDGES, $sformatf("refill took %0d cycles, expected %0d", refill_cycles, 2 + READ_EDGES));

        // Stream with random gaps on both sides
        $display("stream %0d words with random gaps", WORDS_TO_STREAM);
        popping = 1'b1;
        for (int i = 0; i < WORDS_TO_STREAM; i++) begin
            write_word();
            repeat ($urandom() % 5) @(posedge clk_link);
            if (i % 500 == 0) begin
                pop_gap = ($urandom() % 3 == 0) ? 12 : 0;
            end
        end
        pop_gap = 0;
        for (int i = 0; i < 8 * BUFFER_WORDS && (fill != '0 || buf_valid); i++) begin
            @(posedge clk_core);
        end
        repeat (10) @(posedge clk_core);
        $display("  %0d written, %0d taken, %0d overflows, FILL %0d, largest FILL %0d, %0d reads", words_written,
                 words_taken, overflows, fill, fill_max, reads_seen);
        check(words_taken == words_written, $sformatf("%0d words taken of %0d", words_taken, words_written));
        check(order_errors == 0, $sformatf("%0d words out of order", order_errors));
        check(fill == '0 && !buf_valid, "buffer not empty at the end");
        check(fill_max == BUFFER_WORDS, $sformatf("largest FILL %0d", fill_max));
        check(early_frees == 0, $sformatf("%0d link cycles saw a word freed before it was taken", early_frees));
        check(back_to_back_reads == 0, $sformatf("%0d reads on the edge after a read", back_to_back_reads));
        check(misplaced_captures == 0, $sformatf("%0d captures off the second edge after a read", misplaced_captures));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pg_gearbox_deep_unit_tb failed");
        end
        $finish;
    end

endmodule
