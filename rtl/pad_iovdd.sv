// ----------------------------------------------------------------------
// pad_iovdd.sv
// I/O supply pad wrapper
// ----------------------------------------------------------------------

module pad_iovdd ();

    // Supply pins are left open because the pad ring script connects them.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();
    /* verilator lint_on PINMISSING */

endmodule
