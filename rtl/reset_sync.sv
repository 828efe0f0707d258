// ----------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer asserting and releasing on the clock
// ----------------------------------------------------------------------

module reset_sync (
    input  wire  clock,
    input  wire  reset_n,
    output wire  access_out,
    output logic data_out,
    output logic settled
);

    logic first_stage;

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

    // Neither flop has an asynchronous clear, so the domain reset and
    // access_out change only just after a rising edge. data_out is the
    // synchronizer's second stage. It also takes first_stage as the pad
    // clears it and may go metastable then; it resolves within the slack of
    // its paths, which the reset path check times.
    always_ff @(posedge clock) begin
        data_out <= first_stage;
        settled  <= data_out;
    end

    // access_out falls with data_out and rises one edge after it, so a
    // reset of a single cycle, as one given with the clock stopped leaves,
    // still holds the memories for two edges while its clears settle.
    // settled, one edge behind data_out, resets what must change only after
    // access_out has taken it down at an edge.
    assign access_out = data_out && settled;

endmodule
