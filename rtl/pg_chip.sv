// Chip top with pad ring

module pg_chip (
`include "pg_chip_ports.svh"
);

    localparam int BUFFER_WORDS = 256;

`include "pg_chip_ring.svh"

endmodule
