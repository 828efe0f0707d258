// ----------------------------------------------------------------------
// sram_cal.sv
// Calibration macro wrapper with read register
// ----------------------------------------------------------------------

module sram_cal (
    input  logic        clock,
    input  logic        rst_n,
    input  logic        access_allow,
    input  logic        bist_allow,

    input  logic        memory_enable,
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] bit_mask,
    output logic [63:0] read_data,

    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic        bist_data,

    output logic        clock_due
);

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    logic [63:0] macro_dout;
    logic        macro_enable;
    logic        macro_bist_enable;

    // access_allow and bist_allow are low while a reset clears the
    // registers behind the macro pins. With A_MEN and A_BIST_MEN low the
    // macro takes none of its other inputs, which may then still be
    // settling at the next edge.
    assign macro_enable      = memory_enable && access_allow;
    assign macro_bist_enable = bist_memory_enable && bist_allow;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_cal (
        .A_CLK       (clock),
        .A_MEN       (macro_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (clock),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (macro_bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // ------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------

    // The macro output settles 7.35 ns after the clock at the slow
    // corner, so it goes straight into this register with no logic.
    logic read_issued;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else if (bist_enable) begin
            read_issued <= macro_bist_enable && bist_read;
        end else begin
            read_issued <= macro_enable && read_enable;
        end
    end

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (read_issued) begin
            read_data <= macro_dout;
        end
    end

    // ------------------------------------------------------------------
    // Clock demand
    // ------------------------------------------------------------------

    // A read needs the next edge for its read register as well.
    assign clock_due = memory_enable || bist_memory_enable || read_issued;

    // ------------------------------------------------------------------
    // Enable checks
    // ------------------------------------------------------------------

    // A_MEN only with an access
    always @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!memory_enable || read_enable || write_enable);
            assert (!bist_memory_enable || bist_read || bist_write);
        end
    end

endmodule
