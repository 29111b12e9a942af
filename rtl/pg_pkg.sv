// Shared sizes and codes

package pg_pkg;

    localparam int CHANNELS = 8;
    localparam int LOOKAHEAD = 6;
    localparam int TABLE_SLOTS = 32;

    localparam logic [3:0] SYNC_CODE = 4'b1010;

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
    localparam logic [1:0] KIND_RESTART = 2'd2;

    // Idle cycles that end a frame; a pause inside a frame is shorter
    localparam int LINK_GAP = 16;

    localparam int STEP_LSB = 0;
    localparam int STEP_BITS = 25;
    localparam int LENGTH_LSB = 25;
    localparam int LENGTH_BITS = 24;
    localparam int TRIGGER_BIT = 49;
    localparam int LAST_BIT = 50;

endpackage
