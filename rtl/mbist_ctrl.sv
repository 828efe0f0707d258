// ----------------------------------------------------------------------
// mbist_ctrl.sv
// March C- sequencer for the nine macros
// ----------------------------------------------------------------------

module mbist_ctrl (
    input  wire        pclk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        mbist_start,
    output logic       mbist_busy,
    output logic       mbist_done,
    output logic       mbist_fail,
    output logic [8:0] mbist_result,

    output logic [8:0] bist_enable,
    output wire  [8:0] bist_memory_enable,
    output wire        bist_write,
    output wire        bist_read,
    output logic [9:0] bist_address,
    output wire        bist_data,
    output logic [8:0] bist_check,
    output logic       bist_expect,
    output logic       bist_clear,
    input  wire  [8:0] bist_fail
);

    // ------------------------------------------------------------------
    // Sequencer states
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        PREPARE = 3'd1,
        SETTLE  = 3'd2,
        RUN     = 3'd3,
        DRAIN   = 3'd4,
        FINISH  = 3'd5
    } state_t;

    localparam logic [9:0] ADDRESS_LAST = 10'd1023;
    localparam logic [2:0] ELEMENT_LAST = 3'd5;

    state_t     state;
    logic [1:0] group;
    logic [2:0] element;
    logic       second_op;
    logic       wait_done;
    logic [8:0] check_stage;
    logic       expect_stage;

    function automatic logic [8:0] group_mask(input logic [1:0] index);
        case (index)
            2'd0:    group_mask = 9'b0_0000_0111;
            2'd1:    group_mask = 9'b0_0001_1000;
            2'd2:    group_mask = 9'b0_0110_0000;
            default: group_mask = 9'b1_1000_0000;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // March element decode
    // ------------------------------------------------------------------

    wire running       = state == RUN;
    wire two_ops       = element != 3'd0 && element != ELEMENT_LAST;
    wire last_op       = !two_ops || second_op;
    wire down          = element == 3'd3 || element == 3'd4;
    wire next_down     = element == 3'd2 || element == 3'd3;
    wire last_address  = down ? bist_address == 10'd0 : bist_address == ADDRESS_LAST;
    wire write_op      = element == 3'd0 || (two_ops && second_op);
    wire read_expected = element == 3'd2 || element == 3'd4;

    // The calibration macro has 512 words, so it sits out the upper half
    // of every sweep. Bit 9 would otherwise alias onto the lower half.
    assign bist_memory_enable = running ? (bist_enable & {8'hFF, !bist_address[9]}) : 9'd0;
    assign bist_write         = running && write_op;
    assign bist_read          = running && !write_op;
    assign bist_data          = element == 3'd1 || element == 3'd3;

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    wire finishing = state == FINISH && wait_done;

    // A start in the cycle after the end is ignored, so that mbist_done and
    // mbist_fail never change on consecutive cycles. Their output paths are
    // timed as two-cycle paths on that ground.
    logic finished_last;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            finished_last <= 1'b0;
        end else if (finishing || finished_last) begin
            finished_last <= finishing;
        end
    end

    wire accepted_start = mbist_start && !mbist_busy && !finished_last;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            group        <= '0;
            element      <= '0;
            second_op    <= 1'b0;
            bist_address <= '0;
            bist_enable  <= '0;
            wait_done    <= 1'b0;
        end else if (accepted_start || mbist_busy) begin
            case (state)
                IDLE: begin
                    state     <= PREPARE;
                    group     <= '0;
                    element   <= '0;
                    second_op <= 1'b0;
                    wait_done <= 1'b0;
                end

                PREPARE: begin
                    wait_done <= 1'b1;
                    if (wait_done) begin
                        bist_enable  <= group_mask(group);
                        bist_address <= '0;
                        state        <= SETTLE;
                    end
                end

                SETTLE: begin
                    state <= RUN;
                end

                RUN: begin
                    if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            bist_address <= down ? bist_address - 10'd1 : bist_address + 10'd1;
                        end else if (element != ELEMENT_LAST) begin
                            element      <= element + 3'd1;
                            bist_address <= next_down ? ADDRESS_LAST : 10'd0;
                        end else begin
                            state <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    element      <= '0;
                    bist_address <= '0;
                    wait_done    <= 1'b0;
                    if (group == 2'd3) begin
                        bist_enable <= '0;
                        state       <= FINISH;
                    end else begin
                        bist_enable <= group_mask(group + 2'd1);
                        group       <= group + 2'd1;
                        state       <= SETTLE;
                    end
                end

                FINISH: begin
                    wait_done <= 1'b1;
                    if (wait_done) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Busy, result and fail flags
    // ------------------------------------------------------------------


    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_busy   <= 1'b0;
            mbist_done   <= 1'b0;
            mbist_fail   <= 1'b0;
            mbist_result <= '0;
        end else if (accepted_start || finishing) begin
            mbist_busy   <= !finishing;
            mbist_done   <= finishing;
            mbist_fail   <= finishing && bist_fail != 9'd0;
            mbist_result <= finishing ? bist_fail : 9'd0;
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            bist_clear <= 1'b0;
        end else if (mbist_start || bist_clear) begin
            bist_clear <= accepted_start;
        end
    end

    // ------------------------------------------------------------------
    // Read check pipeline
    // ------------------------------------------------------------------

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            check_stage  <= '0;
            expect_stage <= 1'b0;
            bist_check   <= '0;
            bist_expect  <= 1'b0;
        end else if (mbist_busy) begin
            check_stage  <= bist_read ? bist_memory_enable : 9'd0;
            expect_stage <= read_expected;
            bist_check   <= check_stage;
            bist_expect  <= expect_stage;
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Memory enables stay low on both sides of an A_BIST_EN change
    assert property (@(posedge pclk) disable iff (!rst_n)
        bist_enable == $past(bist_enable)
        || (mbist_busy && $past(mbist_busy) && bist_memory_enable == 9'd0 && $past(bist_memory_enable) == 9'd0));

    // Status outputs hold for two cycles after a change
    assert property (@(posedge pclk) disable iff (!rst_n)
        ($past(mbist_done) == $past(mbist_done, 2) && $past(mbist_fail) == $past(mbist_fail, 2))
        || (mbist_done == $past(mbist_done) && mbist_fail == $past(mbist_fail)));

    // BIST accesses only on enabled macros
    assert property (@(posedge pclk) disable iff (!rst_n)
        (bist_memory_enable & ~bist_enable) == 9'd0);

endmodule
