// Deep-buffer chip top with pad ring

module pg_chip_deep (
`include "pg_chip_ports.svh"
);

    localparam int BUFFER_WORDS = 512;

`include "pg_chip_ring.svh"

endmodule
