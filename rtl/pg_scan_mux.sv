// Scan output multiplexers

module pg_scan_mux (
    input  logic        test_mode,
    input  logic [15:0] functional,
    input  logic [15:0] scan_out,
    output logic [15:0] pin
);

    for (genvar i = 0; i < 16; i++) begin : g_bit
        sg13g2_mux2_1 u_bit (
            .A0(functional[i]),
            .A1(scan_out[i]),
            .S(test_mode),
            .X(pin[i])
        );
    end

endmodule
