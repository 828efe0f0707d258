// ----------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam real START_NS        = 1.0;
    localparam real PCLK_HALF_NS    = 5.0;
    localparam real RESET_NS        = 100.0;
    localparam int  RELEASE_CYCLES  = 5;
    localparam int  CHECKED_CYCLES  = 40;

    // ------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------

    logic        pclk;
    logic        pix_valid;
    logic        pix_sof;
    logic [13:0] pix_a;
    logic [13:0] pix_b;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;

    wire         out_clk;
    wire         out_valid;
    wire  [25:0] out_data;
    wire         spi_miso;
    wire         mbist_done;
    wire         mbist_fail;

    // Inputs start unknown and are driven 1 ns later. An input that is
    // already low at time 0 gives no negedge, so flops could miss their reset.
    initial begin
        #(START_NS);
        pclk = 1'b0;
        forever #(PCLK_HALF_NS) pclk = !pclk;
    end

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

    // ------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------

    int unknowns = 0;

    task automatic check(input string name, input logic value, input string phase);
        if (value !== 1'b0 && value !== 1'b1) begin
            unknowns++;
            if (unknowns <= 20) begin
                $display("RESET_X unknown %s = %b at %0.1f ns (%s)", name, value, $realtime, phase);
            end
        end
    endtask

    task automatic sample(input string phase);
        check("out_valid",  out_valid,  phase);
        check("spi_miso",   spi_miso,   phase);
        check("mbist_done", mbist_done, phase);
        check("mbist_fail", mbist_fail, phase);
        check("out_clk",    out_clk,    phase);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("reset_x.vcd");
            $dumpvars(0, reset_x_tb);
        end

        #(START_NS);
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_a     = 14'd0;
        pix_b     = 14'd0;
        spi_sck   = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;

        #(RESET_NS);
        rst_n = 1'b1;
        $display("RESET_X rst_n released at %0.1f ns", $realtime);

        repeat (RELEASE_CYCLES) @(posedge pclk);

        repeat (CHECKED_CYCLES) begin
            @(posedge pclk);
            #(PCLK_HALF_NS / 2);
            sample("high phase");
            @(negedge pclk);
            #(PCLK_HALF_NS / 2);
            sample("low phase");
        end

        $display("RESET_X checked %0d cycles from %0d cycles after release, out_data %b",
                 CHECKED_CYCLES, RELEASE_CYCLES, out_data);
        if (unknowns == 0) begin
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL: %0d unknown samples", unknowns);
        end
        $finish;
    end

endmodule
