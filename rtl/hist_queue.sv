// ----------------------------------------------------------------------
// hist_queue.sv
// Update queue of one histogram bank
// ----------------------------------------------------------------------

module hist_queue #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic        clock,
    input  logic        dp_rst_n,

    input  logic        push,
    input  logic [9:0]  push_word,
    input  logic [1:0]  push_lane,

    input  logic        pop,
    output logic        head_valid,
    output logic [9:0]  head_word,
    output logic [1:0]  head_lane,

    output logic [15:0] drop_count,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------

    localparam logic [3:0] LAST_ENTRY = 4'(QUEUE_DEPTH - 1);
    localparam logic [4:0] FULL_FILL  = 5'(QUEUE_DEPTH);

    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [4:0] fill;
    logic       full;
    logic       accept;

    assign full       = (fill == FULL_FILL);
    assign accept     = push && !full;
    assign head_valid = (fill != 5'd0);

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            write_pointer <= 4'd0;
        end else if (accept) begin
            write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            read_pointer <= 4'd0;
        end else if (pop) begin
            read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fill <= 5'd0;
        end else if (accept != pop) begin
            fill <= accept ? fill + 5'd1 : fill - 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    logic [9:0] entry_word [QUEUE_DEPTH];
    logic [1:0] entry_lane [QUEUE_DEPTH];

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
        always_ff @(posedge clock or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                entry_word[i] <= 10'd0;
                entry_lane[i] <= 2'd0;
            end else if (accept && (write_pointer == 4'(i))) begin
                entry_word[i] <= push_word;
                entry_lane[i] <= push_lane;
            end
        end
    end

    // Head select as an AND-OR tree, so that its depth does not grow
    // with the entry count as a priority chain would.
    always_comb begin
        head_word = 10'd0;
        head_lane = 2'd0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            head_word = head_word | (entry_word[i] & {10{read_pointer == 4'(i)}});
            head_lane = head_lane | (entry_lane[i] & {2{read_pointer == 4'(i)}});
        end
    end

    // ------------------------------------------------------------------
    // Drop counter
    // ------------------------------------------------------------------

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            drop_count <= 16'd0;
        end else if (push && full && (drop_count != 16'hFFFF)) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Bank clock demand
    // ------------------------------------------------------------------

    // A queue that is not empty asks for the clock even while MBIST holds
    // its head, so that the first pop after the test gets its edge.
    assign clock_due = push || head_valid;

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    always @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
        end else begin
            assert (!pop || head_valid);
        end
    end

endmodule
