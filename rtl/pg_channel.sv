// Pattern channel

module pg_channel #(
    parameter int LOOKAHEAD = pg_pkg::LOOKAHEAD
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        desc_load,
    input  logic [63:0] desc_data,
    output logic        entry_taken,
    input  logic        buf_valid,
    input  logic [31:0] buf_data,
    output logic        buf_pop,
    input  logic        trigger_pulse,
    output logic [1:0]  uis,
    output logic        active,
    output logic        showing,
    output logic        underrun
);

    logic        head_valid;
    logic [24:0] head_step;
    logic [23:0] head_length;
    logic        head_trigger;
    logic        head_last;
    logic        head_length_two;
    logic        head_length_three;
    logic        head_pop;

    pg_lookahead #(
        .DEPTH(LOOKAHEAD)
    ) u_lookahead (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .load(desc_load),
        .load_data(desc_data),
        .pop(head_pop),
        .taken(entry_taken),
        .head_valid(head_valid),
        .head_step(head_step),
        .head_length(head_length),
        .head_trigger(head_trigger),
        .head_last(head_last),
        .head_length_two(head_length_two),
        .head_length_three(head_length_three)
    );

    pg_resampler u_resampler (
        .clk(clk),
        .rst_n(rst_n),
        .head_valid(head_valid),
        .head_step(head_step),
        .head_length(head_length),
        .head_trigger(head_trigger),
        .head_last(head_last),
        .head_length_two(head_length_two),
        .head_length_three(head_length_three),
        .head_pop(head_pop),
        .buf_valid(buf_valid),
        .buf_data(buf_data),
        .buf_pop(buf_pop),
        .trigger_pulse(trigger_pulse),
        .uis(uis),
        .active(active),
        .showing(showing),
        .underrun(underrun)
    );

endmodule
