// ----------------------------------------------------------------------
// pad_in.sv
// Input pad wrapper
// ----------------------------------------------------------------------

module pad_in (
    input  wire pad,
    output wire core
);

    // The kit model declares its pad pin inout. Verilator rejects a module
    // input on an inout pin, so the port is passed on through a net.
    wire pad_net;

    assign pad_net = pad;

    // Supply pins are left open because the pad ring script connects them.
    // The cell is kept even where its core net is unloaded (scan_en).
    /* verilator lint_off PINMISSING */
    (* keep *)
    sg13g2_IOPadIn u_cell (
        .pad (pad_net),
        .p2c (core)
    );
    /* verilator lint_on PINMISSING */

endmodule
