// ----------------------------------------------------------------------
// pad_iovss.sv
// I/O ground pad wrapper
// ----------------------------------------------------------------------

module pad_iovss ();

    // Supply pins are left open because the pad ring script connects them.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();
    /* verilator lint_on PINMISSING */

endmodule
