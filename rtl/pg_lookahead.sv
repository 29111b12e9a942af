// Descriptor lookahead registers

module pg_lookahead #(
    parameter int DEPTH = pg_pkg::LOOKAHEAD
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        load,
    input  logic [63:0] load_data,
    input  logic        pop,
    output logic        taken,
    output logic        head_valid,
    output logic [24:0] head_step,
    output logic [23:0] head_length,
    output logic        head_trigger,
    output logic        head_last,
    output logic        head_length_two,
    output logic        head_length_three
);

    import pg_pkg::*;

    localparam int ENTRY_BITS = STEP_BITS + LENGTH_BITS + 4;
    localparam int COUNT_BITS = (DEPTH < 4) ? 2 : ((DEPTH < 8) ? 3 : 4);

    logic [LENGTH_BITS-1:0] incoming_length;
    logic [ENTRY_BITS-1:0]  incoming;
    logic [ENTRY_BITS-1:0]  entry [DEPTH];
    logic [ENTRY_BITS-1:0]  head;
    logic [DEPTH-1:0]       write_select;
    logic [DEPTH-1:0]       read_select;
    logic [DEPTH-1:0]       entry_clk;
    logic [COUNT_BITS-1:0]  count;

    // Precompute the short-length flags the loop needs at a handover
    assign incoming_length = load_data[LENGTH_LSB +: LENGTH_BITS];

    assign incoming = {
        incoming_length == LENGTH_BITS'(3),
        incoming_length == LENGTH_BITS'(2),
        load_data[LAST_BIT],
        load_data[TRIGGER_BIT],
        incoming_length,
        load_data[STEP_LSB +: STEP_BITS]
    };

    // Write each entry through its own clock gate, so it needs no hold multiplexer
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic [ENTRY_BITS-1:0] stored;

        pg_clock_gate u_gate (
            .clk(clk),
            .enable(load & write_select[i]),
            .test_enable(test_mode),
            .gated_clk(entry_clk[i])
        );

        always_ff @(posedge entry_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= incoming;
            end
        end

        assign entry[i] = stored;
    end

    // Rotate one-hot write and read positions, and count the entries held
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= DEPTH'(1);
            read_select  <= DEPTH'(1);
            count        <= '0;
            taken        <= 1'b0;
        end else begin
            if (load) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count + COUNT_BITS'(load) - COUNT_BITS'(pop);
            taken <= pop;
        end
    end

    // Select the head entry
    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head = head | (entry[i] & {ENTRY_BITS{read_select[i]}});
        end
    end

    assign head_valid        = count != '0;
    assign head_step         = head[STEP_BITS-1:0];
    assign head_length       = head[STEP_BITS +: LENGTH_BITS];
    assign head_trigger      = head[ENTRY_BITS-4];
    assign head_last         = head[ENTRY_BITS-3];
    assign head_length_two   = head[ENTRY_BITS-2];
    assign head_length_three = head[ENTRY_BITS-1];

    // The fetch unit loads only into a free entry and the loop pops only a
    // valid one; before reset the registers hold no meaning
    load_into_free_entry : assert property (@(posedge clk) disable iff (!rst_n) !(load && count == COUNT_BITS'(DEPTH)));
    pop_from_valid_entry : assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
