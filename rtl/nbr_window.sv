// ----------------------------------------------------------------------
// nbr_window.sv
// Row buffers and 3 x 4 window of a pair
// ----------------------------------------------------------------------

module nbr_window (
    input  logic                  clock,
    input  logic                  dp_rst_n,

    input  logic                  even_valid,
    input  logic [8:0]            even_pair,
    input  logic [13:0]           even_energy,
    input  logic                  odd_valid,
    input  logic [8:0]            odd_pair,
    input  logic [13:0]           odd_energy,

    output logic                  window_valid,
    output logic [8:0]            window_centre,
    output logic [2:0][3:0][13:0] window_energy,

    output logic                  clock_due
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic        input_valid;
    logic [8:0]  input_pair;
    logic [13:0] input_even;
    logic [13:0] input_odd;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= even_valid;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            input_pair <= '0;
            input_even <= '0;
            input_odd  <= '0;
        end else if (even_valid) begin
            input_pair <= even_pair;
            input_even <= even_energy;
            input_odd  <= odd_energy;
        end
    end

    // ------------------------------------------------------------------
    // Row buffers
    // ------------------------------------------------------------------

    // Slot k holds pair k of the two rows above the incoming row. Only
    // the slot of the incoming pair is clocked.
    logic [15:0][1:0][13:0] older_row;
    logic [15:0][1:0][13:0] newer_row;

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        always_ff @(posedge clock or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                older_row[slot] <= '0;
                newer_row[slot] <= '0;
            end else if (input_valid && (input_pair[3:0] == 4'(slot))) begin
                older_row[slot] <= newer_row[slot];
                newer_row[slot] <= {input_odd, input_even};
            end
        end
    end

    // ------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------

    // The window lags the input by 17 pair slots. After pair 511 the
    // last row is processed by 17 flush steps, one per cycle, whether a
    // pair of the next frame arrives or not. The flush read column never
    // falls behind the write column of the next frame, so no old slot is
    // overwritten before it is read.
    logic       flush_active;
    logic [4:0] flush_position;
    logic       flush_active_next;
    logic [4:0] flush_position_next;

    always_comb begin
        flush_active_next   = flush_active;
        flush_position_next = flush_position;
        if (flush_active) begin
            flush_active_next   = (flush_position != 5'd16);
            flush_position_next = flush_position + 5'd1;
        end else if (input_valid && (input_pair == 9'd511)) begin
            flush_active_next   = 1'b1;
            flush_position_next = '0;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            flush_active   <= 1'b0;
            flush_position <= '0;
        end else if (flush_active || flush_active_next) begin
            flush_active   <= flush_active_next;
            flush_position <= flush_position_next;
        end
    end

    // The read column drives the select of every row buffer slot, so it
    // is taken from its own register, loaded one cycle ahead.
    logic [3:0] read_column;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            read_column <= '0;
        end else if (flush_active_next || even_valid) begin
            read_column <= flush_active_next ? flush_position_next[3:0] : even_pair[3:0];
        end
    end

    logic       step;
    logic       centre_valid;
    logic [8:0] centre;

    assign step = flush_active || input_valid;

    always_comb begin
        if (flush_active) begin
            centre_valid = 1'b1;
            centre       = 9'd495 + {4'd0, flush_position};
        end else begin
            centre_valid = input_valid && (input_pair >= 9'd17);
            centre       = input_pair - 9'd17;
        end
    end

    // ------------------------------------------------------------------
    // Column history
    // ------------------------------------------------------------------

    logic [2:0][1:0][13:0] current_column;
    logic [2:0][1:0][13:0] previous_column;
    logic [2:0][13:0]      earlier_odd;

    assign current_column[0] = older_row[read_column];
    assign current_column[1] = newer_row[read_column];
    assign current_column[2] = {input_odd, input_even};

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            previous_column <= '0;
            earlier_odd     <= '0;
        end else if (step) begin
            previous_column <= current_column;
            earlier_odd     <= {previous_column[2][1], previous_column[1][1], previous_column[0][1]};
        end
    end

    // ------------------------------------------------------------------
    // Edge masks
    // ------------------------------------------------------------------

    logic [2:0]            row_visible;
    logic [3:0]            column_visible;
    logic [2:0][3:0][13:0] masked;

    assign row_visible[0]    = (centre[8:4] != 5'd0);
    assign row_visible[1]    = 1'b1;
    assign row_visible[2]    = (centre[8:4] != 5'd31);
    assign column_visible[0] = (centre[3:0] != 4'd0);
    assign column_visible[1] = 1'b1;
    assign column_visible[2] = 1'b1;
    assign column_visible[3] = (centre[3:0] != 4'd15);

    for (genvar row = 0; row < 3; row++) begin : g_row
        logic [3:0][13:0] window_row;

        assign window_row[0] = earlier_odd[row];
        assign window_row[1] = previous_column[row][0];
        assign window_row[2] = previous_column[row][1];
        assign window_row[3] = current_column[row][0];

        for (genvar column = 0; column < 4; column++) begin : g_column
            assign masked[row][column] = (row_visible[row] && column_visible[column]) ? window_row[column] : 14'd0;
        end
    end

    // ------------------------------------------------------------------
    // Window register
    // ------------------------------------------------------------------

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= step && centre_valid;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            window_centre <= '0;
            window_energy <= '0;
        end else if (step && centre_valid) begin
            window_centre <= centre;
            window_energy <= masked;
        end
    end

    // ------------------------------------------------------------------
    // Front clock demand
    // ------------------------------------------------------------------

    assign clock_due = even_valid || input_valid || flush_active || window_valid;

    // ------------------------------------------------------------------
    // Lane alignment check
    // ------------------------------------------------------------------

    always @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
        end else begin
            assert (odd_valid == even_valid);
            assert (!even_valid || (odd_pair == even_pair));
        end
    end

endmodule
