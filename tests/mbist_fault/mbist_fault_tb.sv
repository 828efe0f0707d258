// ----------------------------------------------------------------------
// mbist_fault_tb.sv
// Memory self-test run from the chip's ports
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module mbist_fault_tb;

    localparam logic [7:0]  REG_ID           = 8'h00;
    localparam logic [7:0]  REG_CONTROL      = 8'h01;
    localparam logic [7:0]  REG_STATUS       = 8'h03;
    localparam logic [7:0]  REG_MBIST_RESULT = 8'h0A;
    localparam logic [31:0] CONTROL_MBIST    = 32'h0000_0020;
    localparam longint      TIMEOUT_CYCLES   = 100_000;

    // ------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------

    logic        pclk;
    logic        pix_valid;
    logic        pix_sof;
    logic [13:0] pix_a;
    logic [13:0] pix_b;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         out_clk;
    wire  [25:0] out_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         out_valid;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    wire         mbist_done;
    wire         mbist_fail;

    keta_sfp dut (
        .pclk       (pclk),
        .pix_valid  (pix_valid),
        .pix_sof    (pix_sof),
        .pix_a      (pix_a),
        .pix_b      (pix_b),
        .out_clk    (out_clk),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    initial begin
        pclk      = 1'b0;
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_a     = '0;
        pix_b     = '0;
        spi_sck   = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        forever #5.0 pclk = ~pclk;
    end

    longint cycle;
    longint output_words;

    initial begin
        cycle = 0;
        output_words = 0;
    end

    always @(posedge pclk) begin
        cycle <= cycle + 1;
        if (out_valid === 1'b1)
            output_words <= output_words + 1;
    end

    // ------------------------------------------------------------------
    // SPI master
    // ------------------------------------------------------------------

    `include "spi_master.svh"

    // ------------------------------------------------------------------
    // Self-test
    // ------------------------------------------------------------------

    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] result;
    longint      started;

    initial begin
        #200;
        rst_n = 1'b1;
        repeat (8) @(posedge pclk);
        register_read(REG_ID, id);
        $display("ID 0x%08x", id);

        register_write(REG_CONTROL, CONTROL_MBIST);
        started = cycle;
        while (mbist_done !== 1'b1 && cycle - started < TIMEOUT_CYCLES)
            @(posedge pclk);
        $display("CYCLES %0d", cycle - started);
        repeat (20) @(posedge pclk);

        register_read(REG_MBIST_RESULT, result);
        register_read(REG_STATUS, status);
        register_read(REG_CONTROL, control);
        $display("PINS mbist_done %b mbist_fail %b", mbist_done, mbist_fail);
        $display("STATUS 0x%08x", status);
        $display("CONTROL 0x%08x", control);
        $display("MBIST_RESULT 0x%08x", result);
        $display("OUTPUT_WORDS %0d", output_words);
        $display("END");
        $finish;
    end

endmodule
