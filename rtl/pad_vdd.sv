// ----------------------------------------------------------------------
// pad_vdd.sv
// Core supply pad wrapper
// ----------------------------------------------------------------------

module pad_vdd ();

    // Supply pins are left open because the pad ring script connects them.
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadVdd u_cell ();
    /* verilator lint_on PINMISSING */

endmodule
