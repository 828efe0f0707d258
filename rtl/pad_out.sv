// ----------------------------------------------------------------------
// pad_out.sv
// Output pad wrapper, 16 mA drive
// ----------------------------------------------------------------------

module pad_out (
    input  wire core,
    output wire pad
);

    // Supply pins are left open because the pad ring script connects them.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadOut16mA u_cell (
        .c2p (core),
        .pad (pad)
    );
    /* verilator lint_on PINMISSING */

endmodule
