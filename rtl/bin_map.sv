// ----------------------------------------------------------------------
// bin_map.sv
// Energy bin, bank address and event record
// ----------------------------------------------------------------------

module bin_map (
    input  logic        clock,
    input  logic        dp_rst_n,

    input  logic [14:0] bin_base,
    input  logic [3:0]  bin_shift,

    input  logic        event_found,
    input  logic [9:0]  event_pixel,
    input  logic [14:0] event_energy,
    input  logic        event_shared,

    output logic        update_valid,
    output logic [2:0]  update_bank,
    output logic [9:0]  update_word,
    output logic [1:0]  update_lane,

    output logic        event_valid,
    output logic [25:0] event_record,

    output logic [31:0] event_count,
    output logic [31:0] below_base,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Bin
    // ------------------------------------------------------------------

    logic [15:0] above_base;
    logic        below;
    logic [14:0] shifted;
    logic [4:0]  bin;

    assign above_base = {1'b0, event_energy} - {1'b0, bin_base};
    assign below      = above_base[15];
    assign shifted    = above_base[14:0] >> bin_shift;
    assign bin        = (shifted[14:5] != 10'd0) ? 5'd31 : shifted[4:0];

    // ------------------------------------------------------------------
    // Bank address
    // ------------------------------------------------------------------

    logic [4:0] x;
    logic [4:0] y;

    assign x = event_pixel[4:0];
    assign y = event_pixel[9:5];

    // ------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------

    logic binned;

    assign binned = event_found && !below;

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            update_valid <= 1'b0;
            event_valid  <= 1'b0;
        end else begin
            update_valid <= binned;
            event_valid  <= event_found;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            update_bank <= '0;
            update_word <= '0;
            update_lane <= '0;
        end else if (binned) begin
            update_bank <= x[3:1] ^ y[2:0];
            update_word <= {y, x[4], x[0], bin[4:2]};
            update_lane <= bin[1:0];
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            event_record <= '0;
        end else if (event_found) begin
            event_record <= {event_pixel, event_energy, event_shared};
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            event_count <= '0;
        end else if (event_found) begin
            event_count <= event_count + 32'd1;
        end
    end

    always_ff @(posedge clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            below_base <= '0;
        end else if (event_found && below && (below_base != 32'hFFFF_FFFF)) begin
            below_base <= below_base + 32'd1;
        end
    end

    // ------------------------------------------------------------------
    // Front clock demand
    // ------------------------------------------------------------------

    assign clock_due = event_found || update_valid || event_valid;

endmodule
