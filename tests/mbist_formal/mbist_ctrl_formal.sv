// ----------------------------------------------------------------------
// mbist_ctrl_formal.sv
// Proof harness for the MBIST sequencer's assertions
// ----------------------------------------------------------------------

// Every input of mbist_ctrl is free. The only assumption is that reset is
// low in the first two cycles, so that the assertions' past values start
// from the reset state rather than from an arbitrary one.
module mbist_ctrl_formal (
    input wire       pclk,
    input wire       rst_n,
    input wire       mbist_start,
    input wire [8:0] bist_fail
);

    mbist_ctrl dut (
        .pclk               (pclk),
        .rst_n              (rst_n),
        .mbist_start        (mbist_start),
        .mbist_busy         (),
        .mbist_done         (),
        .mbist_fail         (),
        .mbist_result       (),
        .bist_enable        (),
        .bist_memory_enable (),
        .bist_write         (),
        .bist_read          (),
        .bist_address       (),
        .bist_data          (),
        .bist_check         (),
        .bist_expect        (),
        .bist_clear         (),
        .bist_fail          (bist_fail)
    );

    // ------------------------------------------------------------------
    // Reset at the start
    // ------------------------------------------------------------------

    logic [1:0] reset_cycles = 2'd0;

    always_ff @(posedge pclk) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    always_comb begin
        if (reset_cycles != 2'd2) begin
            assume (!rst_n);
        end
    end

endmodule
