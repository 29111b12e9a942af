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

    logic [LENGTH_BITS-1:0] incoming_length;
    logic [ENTRY_BITS-1:0]  incoming;
    logic [ENTRY_BITS-1:0]  entry [DEPTH];
    logic [ENTRY_BITS-1:0]  entry_above [DEPTH];
    logic [DEPTH-1:0]       valid;
    logic [DEPTH-1:0]       valid_next;
    logic [DEPTH-1:0]       valid_above;
    logic [DEPTH-1:0]       valid_below;
    logic [DEPTH-1:0]       from_input;
    logic [DEPTH-1:0]       entry_enable;
    logic [DEPTH-1:0]       entry_clk;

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

    // Neighbours of each entry, with an empty slot above the top
    assign valid_above = {1'b0, valid[DEPTH-1:1]};
    assign valid_below = {valid[DEPTH-2:0], 1'b1};

    // Shift towards the head on pop and append at the first free slot
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        if (i == DEPTH - 1) begin : g_top
            assign entry_above[i] = incoming;
        end else begin : g_inner
            assign entry_above[i] = entry[i+1];
        end

        assign from_input[i] = pop ? (load & valid[i] & ~valid_above[i])
                                   : (load & ~valid[i] & valid_below[i]);

        assign entry_enable[i] = from_input[i] | (pop & valid_above[i]);

        assign valid_next[i] = pop ? (load ? valid[i] : valid_above[i])
                                   : (valid[i] | (load & valid_below[i]));

        pg_clock_gate u_gate (
            .clk(clk),
            .enable(entry_enable[i]),
            .test_enable(test_mode),
            .gated_clk(entry_clk[i])
        );

        logic [ENTRY_BITS-1:0] stored;

        always_ff @(posedge entry_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else if (from_input[i]) begin
                stored <= incoming;
            end else begin
                stored <= entry_above[i];
            end
        end

        assign entry[i] = stored;
    end

    // Occupancy and the freed-entry pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            taken <= 1'b0;
        end else begin
            valid <= valid_next;
            taken <= pop & valid[0];
        end
    end

    // Head fields
    assign head_valid        = valid[0];
    assign head_step         = entry[0][STEP_BITS-1:0];
    assign head_length       = entry[0][STEP_BITS +: LENGTH_BITS];
    assign head_trigger      = entry[0][ENTRY_BITS-4];
    assign head_last         = entry[0][ENTRY_BITS-3];
    assign head_length_two   = entry[0][ENTRY_BITS-2];
    assign head_length_three = entry[0][ENTRY_BITS-1];

    // The fetch unit loads only into a free entry and the loop pops only a valid one
    load_into_free_entry : assert property (@(posedge clk) !(load && valid[DEPTH-1]));
    pop_from_valid_entry : assert property (@(posedge clk) !(pop && !valid[0]));

endmodule
