// Register file

module pg_register_file #(
    parameter int BUFFER_WORDS = 256,
    localparam int FILL_BITS = $clog2(BUFFER_WORDS) + 1
) (
    input  logic        clk_core,
    input  logic        rst_core_reg_n,
    input  logic        write_toggle,
    input  logic [6:0]  write_address,
    input  logic [7:0]  write_data,
    input  logic        read_toggle,
    input  logic [6:0]  read_address,
    output logic        read_ack_toggle,
    output logic [15:0] read_data,
    output logic        datapath_reset,
    output logic        mute,
    output logic        irq,
    input  logic        header_error_event,
    input  logic        overflow_event,
    input  logic [7:0]  underrun,
    input  logic [7:0]  channel_active,
    input  logic [8*FILL_BITS-1:0] fill,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [8:0]  bist_fail,
    input  logic        restart_seen,
    input  logic        link_ready,
    input  logic        playback_stopped
);

    localparam logic [6:0] ADDRESS_ID                = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL           = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS            = 7'h02;
    localparam logic [6:0] ADDRESS_IRQ_ENABLE        = 7'h03;
    localparam logic [6:0] ADDRESS_UNDERRUN_CHANNELS = 7'h04;
    localparam logic [6:0] ADDRESS_CHANNEL_ACTIVE    = 7'h05;
    localparam logic [6:0] ADDRESS_BIST_RESULT       = 7'h06;
    localparam logic [6:0] ADDRESS_LINK_STATE        = 7'h07;
    localparam logic [6:0] ADDRESS_FILL              = 7'h10;
    localparam logic [6:0] ADDRESS_UNDERRUN_COUNT    = 7'h18;
    // Each part has its own ID, so that software can tell them apart
    localparam logic [15:0] CHIP_ID                  = (BUFFER_WORDS == 512) ? 16'h5044 : 16'h5047;

    logic        write_toggle_core;
    logic        write_seen;
    logic        write_strobe;
    logic        read_toggle_core;
    logic        read_pending;

    logic        control;
    logic        mute_q;
    logic [3:0]  status;
    logic [3:0]  irq_enable;
    logic [7:0]  underrun_channels;
    logic [15:0] underrun_count [8];
    logic        bist_done_seen;
    logic        irq_q;

    logic [3:0]  status_set;
    logic [3:0]  status_clear;
    logic [7:0]  underrun_clear;
    logic [FILL_BITS-1:0] fill_word [8];
    logic [15:0] read_value;

    // Bring the SPI toggles into the core clock
    pg_sync u_write_sync (
        .clk(clk_core),
        .rst_n(rst_core_reg_n),
        .d(write_toggle),
        .q(write_toggle_core)
    );

    pg_sync u_read_sync (
        .clk(clk_core),
        .rst_n(rst_core_reg_n),
        .d(read_toggle),
        .q(read_toggle_core)
    );

    // Use the held address and data only on a toggle edge, when they are known to be stable
    assign write_strobe = write_toggle_core ^ write_seen;
    assign read_pending = read_toggle_core ^ read_ack_toggle;

    always_ff @(posedge clk_core or negedge rst_core_reg_n) begin
        if (!rst_core_reg_n) begin
            write_seen <= 1'b0;
        end else begin
            write_seen <= write_toggle_core;
        end
    end

    // Hardware sets and software clears
    assign status_set[0] = header_error_event;
    assign status_set[1] = overflow_event;
    assign status_set[2] = |underrun;
    assign status_set[3] = bist_done & ~bist_done_seen;

    assign status_clear   = (write_strobe && write_address == ADDRESS_STATUS) ? write_data[3:0] : 4'h0;
    assign underrun_clear = (write_strobe && write_address == ADDRESS_UNDERRUN_CHANNELS) ? write_data[7:0] : 8'h00;

    // Control and status registers
    always_ff @(posedge clk_core or negedge rst_core_reg_n) begin
        if (!rst_core_reg_n) begin
            control           <= 1'b0;
            mute_q            <= 1'b0;
            irq_enable        <= 4'hF;
            status            <= 4'h0;
            underrun_channels <= 8'h00;
            bist_done_seen    <= 1'b0;
            irq_q             <= 1'b0;
        end else begin
            if (write_strobe && write_address == ADDRESS_CONTROL) begin
                control <= write_data[0];
                mute_q  <= write_data[1];
            end
            if (write_strobe && write_address == ADDRESS_IRQ_ENABLE) begin
                irq_enable <= write_data[3:0];
            end
            status            <= (status & ~status_clear) | status_set;
            underrun_channels <= (underrun_channels & ~underrun_clear) | underrun;
            bist_done_seen    <= bist_done;
            irq_q             <= |(status & irq_enable);
        end
    end

    assign datapath_reset = control;
    assign mute           = mute_q;
    assign irq            = irq_q;

    // Underrun counters, two UIs per underrun cycle
    // The count moves in steps of two, so bit 0 is only set when the count saturates at 0xFFFF.
    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
        always_ff @(posedge clk_core or negedge rst_core_reg_n) begin
            if (!rst_core_reg_n) begin
                underrun_count[channel] <= 16'h0000;
            end else if (underrun[channel]) begin
                if (&underrun_count[channel][15:1]) begin
                    underrun_count[channel][0] <= 1'b1;
                end else begin
                    underrun_count[channel][15:1] <= underrun_count[channel][15:1] + 15'd1;
                end
            end
        end

        assign fill_word[channel] = fill[FILL_BITS * channel +: FILL_BITS];
    end

    // Read multiplexer
    always_comb begin
        read_value = 16'h0000;
        case (read_address)
            ADDRESS_ID:                read_value = CHIP_ID;
            ADDRESS_CONTROL:           read_value = {14'h0000, mute_q, control};
            ADDRESS_STATUS:            read_value = {12'h000, status};
            ADDRESS_IRQ_ENABLE:        read_value = {12'h000, irq_enable};
            ADDRESS_UNDERRUN_CHANNELS: read_value = {8'h00, underrun_channels};
            ADDRESS_CHANNEL_ACTIVE:    read_value = {8'h00, channel_active};
            ADDRESS_BIST_RESULT:       read_value = {bist_done, bist_pass, 5'b00000, bist_fail};
            ADDRESS_LINK_STATE:        read_value = {13'h0000, playback_stopped, link_ready, restart_seen};
            default: begin
                if (read_address[6:3] == ADDRESS_FILL[6:3]) begin
                    read_value = 16'(fill_word[read_address[2:0]]);
                end else if (read_address[6:3] == ADDRESS_UNDERRUN_COUNT[6:3]) begin
                    read_value = underrun_count[read_address[2:0]];
                end
            end
        endcase
    end

    // Answer a read and acknowledge it
    always_ff @(posedge clk_core or negedge rst_core_reg_n) begin
        if (!rst_core_reg_n) begin
            read_data       <= 16'h0000;
            read_ack_toggle <= 1'b0;
        end else if (read_pending) begin
            read_data       <= read_value;
            read_ack_toggle <= read_toggle_core;
        end
    end

endmodule
