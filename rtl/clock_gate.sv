// ----------------------------------------------------------------------
// clock_gate.sv
// Group clock gate around the kit's gating cell
// ----------------------------------------------------------------------

module clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    // The layout flow finds the group gates by this instance name, so
    // synthesis must neither remove nor rename the cell.
    (* keep *)
    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clock),
        .GCLK (gated_clock)
    );

endmodule
