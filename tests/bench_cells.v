// Cell models of the benches in tests/bench.mk that cannot be read from Liberty

`timescale 1ns/1ps

// Clock gate, from its Liberty statetable ("CLK GATE SCE" : "int_GATE"): while CLK is low the
// latch takes GATE or SCE, while CLK is high it holds, and GCLK is CLK * int_GATE
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);
    logic int_gate;

    always_latch begin
        if (!CLK) int_gate = GATE | SCE;
    end

    assign GCLK = CLK & int_gate;
endmodule

// Bond pad on a signal pad's pin, with no function and no Liberty view
module bondpad_70x70 (
    input wire pad
);
endmodule

// I/O ring corner and filler cells, which have no pins and no Liberty view
module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
