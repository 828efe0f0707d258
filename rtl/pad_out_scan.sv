// ----------------------------------------------------------------------
// pad_out_scan.sv
// Output pad wrapper with scan output select
// ----------------------------------------------------------------------

module pad_out_scan (
    input  wire core,
    input  wire scan,
    input  wire test_mode,
    output wire pad
);

    wire pad_drive;

    sg13g2_mux2_2 u_mux (
        .A0 (core),
        .A1 (scan),
        .S  (test_mode),
        .X  (pad_drive)
    );

    // Supply pins are left open because the pad ring script connects them.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadOut16mA u_cell (
        .c2p (pad_drive),
        .pad (pad)
    );
    /* verilator lint_on PINMISSING */

endmodule
