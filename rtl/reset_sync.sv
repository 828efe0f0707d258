// ----------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer asserting and releasing on the clock
// ----------------------------------------------------------------------

module reset_sync (
    input  wire  clock,
    input  wire  reset_n,
    output wire  access_out,
    output logic data_out
);

    logic first_stage;
    logic sampled;
    logic settled;

    // ------------------------------------------------------------------
    // Reset capture
    // ------------------------------------------------------------------

    // The pad clears this stage at once, so a reset that comes and goes
    // while the clock is stopped still reaches the domain at its next edge.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Domain reset and access
    // ------------------------------------------------------------------

    // None of these has an asynchronous clear, so the domain reset and
    // access_out change only just after a rising edge. sampled alone
    // takes first_stage as the pad clears it and may go metastable then,
    // and its paths are short. data_out falls one edge after sampled, and
    // rises on the second edge after the pad releases, as a two-flop
    // synchronizer would. It reads first_stage only while sampled is low,
    // when first_stage falls only on a second reset within a cycle of the
    // first, and access_out is low then.
    always_ff @(posedge clock) begin
        sampled  <= first_stage;
        data_out <= sampled || (first_stage && !data_out);
        settled  <= data_out;
    end

    // access_out falls one edge before data_out clears the domain and
    // rises one edge after data_out releases it, so the clears have a
    // cycle more to settle behind the memory pins than data_out is low.
    assign access_out = sampled && data_out && settled;

endmodule
