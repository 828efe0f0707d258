// ----------------------------------------------------------------------
// pad_vss.sv
// Core ground pad wrapper
// ----------------------------------------------------------------------

module pad_vss ();

    // Supply pins are left open because the pad ring script connects them.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadVss u_cell ();
    /* verilator lint_on PINMISSING */

endmodule
