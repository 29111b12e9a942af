// Serializer word packer

module pg_out_packer (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        ser_phase,
    input  logic [15:0] uis,
    input  logic [7:0]  showing,
    input  logic        overflow_event,
    input  logic        mute,
    input  logic        clk_ser,
    output logic [31:0] ser_data,
    output logic        ser_valid,
    output logic        playback_stopped
);

    import pg_pkg::*;

    logic [15:0] first_uis;
    logic        first_showing;
    logic [31:0] word;
    logic        word_valid;
    logic [31:0] word_next;
    logic        stop_word;

    // Place each channel's four UIs in its nibble, earliest first
    for (genvar c = 0; c < CHANNELS; c++) begin : g_nibble
        assign word_next[4*c +: 2]   = first_uis[2*c +: 2];
        assign word_next[4*c+2 +: 2] = uis[2*c +: 2];
    end

    // Hold the first cycle of a word, then the whole word for two core cycles
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            first_uis     <= '0;
            first_showing <= 1'b0;
            word          <= '0;
            word_valid    <= 1'b0;
        end else if (!ser_phase) begin
            first_uis     <= uis;
            first_showing <= |showing;
        end else begin
            word          <= word_next;
            word_valid    <= first_showing | (|showing);
        end
    end

    // Stop playback at an overflow until the datapath reset
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            playback_stopped <= 1'b0;
        end else if (overflow_event) begin
            playback_stopped <= 1'b1;
        end
    end

    // Take the stop or the mute with the word, a core edge before the
    // divided clock samples both, so that the output registers never see it
    // change on their own edge
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            stop_word <= 1'b0;
        end else if (ser_phase) begin
            stop_word <= playback_stopped | overflow_event | mute;
        end
    end

    // Output registers on the divided clock, zero once stopped
    always_ff @(posedge clk_ser or negedge rst_n) begin
        if (!rst_n) begin
            ser_data  <= '0;
            ser_valid <= 1'b0;
        end else if (stop_word) begin
            ser_data  <= '0;
            ser_valid <= 1'b0;
        end else begin
            ser_data  <= word;
            ser_valid <= word_valid;
        end
    end

endmodule
