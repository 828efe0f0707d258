// ----------------------------------------------------------------------
// sram_fault_model.sv
// SRAM macro models with an injectable fault
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

// The file replaces the kit's two macro models, so its modules cannot
// follow the file's name.
/* verilator lint_off DECLFILENAME */

// ----------------------------------------------------------------------
// Shared array
// ----------------------------------------------------------------------

module sram_fault_array #(
    parameter int WIDTH         = 64,
    parameter int ADDRESS_WIDTH = 10
) (
    input  wire                     A_CLK,
    input  wire                     A_MEN,
    input  wire                     A_WEN,
    input  wire                     A_REN,
    input  wire [ADDRESS_WIDTH-1:0] A_ADDR,
    input  wire [WIDTH-1:0]         A_DIN,
    output wire [WIDTH-1:0]         A_DOUT,
    input  wire [WIDTH-1:0]         A_BM,
    input  wire                     A_BIST_CLK,
    input  wire                     A_BIST_EN,
    input  wire                     A_BIST_MEN,
    input  wire                     A_BIST_WEN,
    input  wire                     A_BIST_REN,
    input  wire [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
    input  wire [WIDTH-1:0]         A_BIST_DIN,
    input  wire [WIDTH-1:0]         A_BIST_BM
);

    localparam int WORDS = 1 << ADDRESS_WIDTH;

    logic [WIDTH-1:0] memory [0:WORDS-1];
    logic [WIDTH-1:0] read_register;

    // ------------------------------------------------------------------
    // Fault selection
    // ------------------------------------------------------------------

    // Every instance prints its own scope, and the fault is armed only in
    // the instance whose scope equals +fault_macro. The run script reads
    // the scopes from a fault-free run, so RTL and netlist names both work.
    string scope;
    string fault_macro;
    string fault_kind;
    int    fault_address;
    int    fault_bit;
    int    fault_line;
    int    fault_value;
    logic  stuck_bit;
    logic  stuck_line;

    initial begin
        scope = $sformatf("%m");
        stuck_bit  = 1'b0;
        stuck_line = 1'b0;
        if (!$value$plusargs("fault_macro=%s", fault_macro))
            fault_macro = "";
        if (!$value$plusargs("fault_kind=%s", fault_kind))
            fault_kind = "";
        if (!$value$plusargs("fault_address=%d", fault_address))
            fault_address = 0;
        if (!$value$plusargs("fault_bit=%d", fault_bit))
            fault_bit = 0;
        if (!$value$plusargs("fault_line=%d", fault_line))
            fault_line = 0;
        if (!$value$plusargs("fault_value=%d", fault_value))
            fault_value = 0;
        $display("MACRO %s words %0d", scope, WORDS);
        if (fault_macro == scope) begin
            if (fault_kind == "bit" && fault_address < WORDS && fault_bit < WIDTH) begin
                stuck_bit = 1'b1;
                $display("FAULT %s bit %0d of word %0d stuck at %0d", scope, fault_bit, fault_address, fault_value);
            end else if (fault_kind == "address" && fault_line < ADDRESS_WIDTH) begin
                stuck_line = 1'b1;
                $display("FAULT %s address line %0d stuck at %0d", scope, fault_line, fault_value);
            end else begin
                $display("FAULT %s not armed: kind %s out of range", scope, fault_kind);
            end
        end
    end

    // ------------------------------------------------------------------
    // Port select
    // ------------------------------------------------------------------

    wire                     clock        = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire                     enable       = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire                     write_enable = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire                     read_enable  = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [ADDRESS_WIDTH-1:0] address      = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0]         write_data   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [WIDTH-1:0]         bit_mask     = A_BIST_EN ? A_BIST_BM   : A_BM;

    // A stuck address line joins each pair of words that differ in that
    // line into one cell, as a broken decoder input does.
    function automatic logic [ADDRESS_WIDTH-1:0] decoded(input logic [ADDRESS_WIDTH-1:0] value);
        logic [ADDRESS_WIDTH-1:0] result;
        result = value;
        if (stuck_line)
            result[fault_line] = fault_value[0];
        return result;
    endfunction

    // A stuck bit reads its fixed value whatever was written.
    function automatic logic [WIDTH-1:0] cell_value(input logic [ADDRESS_WIDTH-1:0] word, input logic [WIDTH-1:0] value);
        logic [WIDTH-1:0] result;
        result = value;
        if (stuck_bit && int'(word) == fault_address)
            result[fault_bit] = fault_value[0];
        return result;
    endfunction

    // ------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------

    wire [ADDRESS_WIDTH-1:0] word   = decoded(address);
    wire [WIDTH-1:0]         merged = cell_value(word, (memory[word] & ~bit_mask) | (write_data & bit_mask));

    always @(posedge clock) begin
        if (enable && write_enable) begin
            memory[word] <= merged;
            if (read_enable)
                read_register <= merged;
        end else if (enable && read_enable) begin
            read_register <= cell_value(word, memory[word]);
        end
    end

    assign A_DOUT = read_register;

endmodule

// ----------------------------------------------------------------------
// Calibration macro
// ----------------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        A_DLY,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_fault_array #(.WIDTH(64), .ADDRESS_WIDTH(9)) array (.*);

endmodule

// ----------------------------------------------------------------------
// Histogram bank macro
// ----------------------------------------------------------------------

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [9:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        A_DLY,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [9:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_fault_array #(.WIDTH(64), .ADDRESS_WIDTH(10)) array (.*);

endmodule
