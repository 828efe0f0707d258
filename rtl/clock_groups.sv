// ----------------------------------------------------------------------
// clock_groups.sv
// Group clock enables and gates near the root
// ----------------------------------------------------------------------

module clock_groups (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        pix_valid,
    input  wire  [6:0] front_due,
    input  wire        cal_request_next,

    input  wire  [7:0] bank_due,
    input  wire  [7:0] slot_pending,
    input  wire        event_found,
    input  wire  [9:0] event_pixel,
    input  wire        hist_request_next,
    input  wire  [9:0] hist_pixel,
    input  wire        dump_request_next,
    input  wire  [9:0] dump_pixel,
    input  wire        clear_start_next,

    input  wire        output_due,
    input  wire        list_enable,
    input  wire        request_valid,
    input  wire        dump_start_next,

    input  wire        mbist_start,
    input  wire  [8:0] bist_enable,

    output wire        front_clock,
    output wire  [7:0] bank_clock,
    output wire        output_clock
);

    // ------------------------------------------------------------------
    // Wake terms
    // ------------------------------------------------------------------

    // Each term is high in the cycle before an edge that its group needs.
    // The group's own demand covers the edge after this one, since every
    // register that changes now keeps the group busy in the next cycle.
    // Sources outside the group are taken a cycle early: the pix_valid
    // pin ahead of the input register, the command pulses ahead of regs.
    // Bank of a pixel, as bin_map and hist_array map it
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [2:0] bank_of(input logic [9:0] pixel);
        bank_of = pixel[3:1] ^ pixel[7:5];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    logic       front_wake;
    logic [7:0] bank_wake;
    logic       output_wake;

    assign front_wake = (front_due != 7'd0)
                     || pix_valid
                     || cal_request_next
                     || mbist_start
                     || bist_enable[0];

    for (genvar k = 0; k < 8; k++) begin : g_bank_wake
        assign bank_wake[k] = bank_due[k]
                           || slot_pending[k]
                           || (event_found && (bank_of(event_pixel) == 3'(k)))
                           || (hist_request_next && (bank_of(hist_pixel) == 3'(k)))
                           || (dump_request_next && (bank_of(dump_pixel) == 3'(k)))
                           || clear_start_next
                           || mbist_start
                           || bist_enable[k + 1];
    end

    // A CONTROL write in this cycle may turn list mode on for the event
    // that arrives in the next.
    assign output_wake = output_due
                      || (event_found && (list_enable || request_valid))
                      || dump_start_next;

    // ------------------------------------------------------------------
    // Enable registers
    // ------------------------------------------------------------------

    // Every group is awake out of reset. An asynchronous reset clears the
    // group registers with their clock stopped, so none needs an edge.
    // These flops load every cycle: a leaf gate for a single flop would
    // cost more than it saves and add a stage ahead of the group gate.
    logic       front_enable;
    logic [7:0] bank_enable;
    logic       output_enable;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            front_enable <= 1'b1;
        end else begin
            front_enable <= front_wake;
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_bank_enable
        always_ff @(posedge pclk or negedge rst_n) begin
            if (!rst_n) begin
                bank_enable[k] <= 1'b1;
            end else begin
                bank_enable[k] <= bank_wake[k];
            end
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            output_enable <= 1'b1;
        end else begin
            output_enable <= output_wake;
        end
    end

    // ------------------------------------------------------------------
    // Group gates
    // ------------------------------------------------------------------

    // test_mode opens every gate, so all groups clock in shift and capture.
    clock_gate u_gate_front (
        .clock       (pclk),
        .enable      (front_enable),
        .test_enable (test_mode),
        .gated_clock (front_clock)
    );

    clock_gate u_gate_bank [7:0] (
        .clock       (pclk),
        .enable      (bank_enable),
        .test_enable (test_mode),
        .gated_clock (bank_clock)
    );

    clock_gate u_gate_output (
        .clock       (pclk),
        .enable      (output_enable),
        .test_enable (test_mode),
        .gated_clock (output_clock)
    );

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // A group whose registers change at the next edge has its gate open.
    assert property (@(posedge pclk) disable iff (!rst_n || test_mode)
        (front_due != 7'd0) |-> front_enable);

    assert property (@(posedge pclk) disable iff (!rst_n || test_mode)
        (bank_due & ~bank_enable) == 8'd0);

    assert property (@(posedge pclk) disable iff (!rst_n || test_mode)
        output_due |-> output_enable);

endmodule
