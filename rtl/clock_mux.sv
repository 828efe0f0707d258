// ----------------------------------------------------------------------
// clock_mux.sv
// Test clock selection for the SPI shifter
// ----------------------------------------------------------------------

module clock_mux (
    input  wire clock_function,
    input  wire clock_test,
    input  wire test_mode,
    output wire clock_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clock_function),
        .A1 (clock_test),
        .S  (test_mode),
        .X  (clock_out)
    );

endmodule
