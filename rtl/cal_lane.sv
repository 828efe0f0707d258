// ----------------------------------------------------------------------
// cal_lane.sv
// Offset, gain and threshold correction of one pixel
// ----------------------------------------------------------------------

module cal_lane (
    input  logic        clock,
    input  logic        dp_rst_n,

    input  logic        in_valid,
    input  logic        in_empty,
    input  logic [8:0]  in_pair,
    input  logic [13:0] in_raw,
    input  logic [31:0] in_entry,

    output logic        out_valid,
    output logic [8:0]  out_pair,
    output logic [13:0] out_energy,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Stage 1, offset
    // ------------------------------------------------------------------

    logic [11:0] entry_offset;
    logic [11:0] entry_gain;
    logic [7:0]  entry_threshold;
    logic [14:0] difference;

    assign entry_offset    = in_entry[31:20];
    assign entry_gain      = in_entry[19:8];
    assign entry_threshold = in_entry[7:0];
    assign difference      = {1'b0, in_raw} - {3'b000, entry_offset};

    logic        offset_valid;
    logic        offset_empty;
    logic [8:0]  offset_pair;
    logic [13:0] offset_level;
    logic [11:0] offset_gain;
    logic [7:0]  offset_threshold;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= in_valid;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            offset_empty <= 1'b0;
            offset_pair  <= '0;
        end else if (in_valid) begin
            offset_empty <= in_empty;
            offset_pair  <= in_pair;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            offset_level     <= '0;
            offset_gain      <= '0;
            offset_threshold <= '0;
        end else if (in_valid && !in_empty) begin
            offset_level     <= difference[14] ? 14'd0 : difference[13:0];
            offset_gain      <= entry_gain;
            offset_threshold <= entry_threshold;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2, partial products
    // ------------------------------------------------------------------

    // The 14 x 12 multiply is split on gain bit 6 so that each stage
    // holds a 14 x 6 array or a single add.
    logic        partial_valid;
    logic        partial_empty;
    logic [8:0]  partial_pair;
    logic [19:0] partial_low;
    logic [19:0] partial_high;
    logic [7:0]  partial_threshold;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= offset_valid;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            partial_empty <= 1'b0;
            partial_pair  <= '0;
        end else if (offset_valid) begin
            partial_empty <= offset_empty;
            partial_pair  <= offset_pair;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            partial_low       <= '0;
            partial_high      <= '0;
            partial_threshold <= '0;
        end else if (offset_valid && !offset_empty) begin
            partial_low       <= offset_level * offset_gain[5:0];
            partial_high      <= offset_level * offset_gain[11:6];
            partial_threshold <= offset_threshold;
        end
    end

    // ------------------------------------------------------------------
    // Stage 3, product sum
    // ------------------------------------------------------------------

    logic        scaled_valid;
    logic        scaled_empty;
    logic [8:0]  scaled_pair;
    logic [15:0] scaled_level;
    logic [7:0]  scaled_threshold;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= partial_valid;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            scaled_empty <= 1'b0;
            scaled_pair  <= '0;
        end else if (partial_valid) begin
            scaled_empty <= partial_empty;
            scaled_pair  <= partial_pair;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            scaled_level     <= '0;
            scaled_threshold <= '0;
        end else if (partial_valid && !partial_empty) begin
            scaled_level     <= 16'(({6'd0, partial_low} + {partial_high, 6'd0}) >> 10);
            scaled_threshold <= partial_threshold;
        end
    end

    // ------------------------------------------------------------------
    // Stage 4, clamp and threshold
    // ------------------------------------------------------------------

    logic [13:0] clamped;
    logic        hit;

    assign clamped = (scaled_level[15:14] != 2'b00) ? 14'h3FFF : scaled_level[13:0];
    assign hit     = (clamped != 14'd0) && (clamped >= {6'd0, scaled_threshold});

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= scaled_valid;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_pair   <= '0;
            out_energy <= '0;
        end else if (scaled_valid) begin
            out_pair   <= scaled_pair;
            out_energy <= (hit && !scaled_empty) ? clamped : 14'd0;
        end
    end

    // ------------------------------------------------------------------
    // Front clock demand
    // ------------------------------------------------------------------

    assign clock_due = in_valid || offset_valid || partial_valid || scaled_valid || out_valid;

endmodule
