// ----------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of outputs and memory enables
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam real START_NS        = 1.0;
    localparam real PCLK_HALF_NS    = 5.0;
    localparam real RESET_NS        = 100.0;
    localparam int  RELEASE_CYCLES  = 5;
    localparam int  CHECKED_CYCLES  = 40;
    localparam int  SETTLE_CYCLES   = 3;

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

    // The run script writes sample_memories, one check for each enable
    // and clock pin of the nine macros, with their paths in this design.
    `include "memory_probes.svh"

    task automatic sample(input string phase);
        check("out_valid",  out_valid,  phase);
        check("spi_miso",   spi_miso,   phase);
        check("mbist_done", mbist_done, phase);
        check("mbist_fail", mbist_fail, phase);
        check("out_clk",    out_clk,    phase);
        if (out_valid === 1'b1) begin
            check("out_data", ^out_data, phase);
        end
    endtask

    // ------------------------------------------------------------------
    // Memory pins from reset on
    // ------------------------------------------------------------------

    // The macros' enables and clocks are checked from a few cycles into
    // reset, since an unknown enable on a running clock writes unknown
    // data into the array in simulation and draws current in silicon.
    int memory_samples = 0;

    initial begin
        #(START_NS);
        repeat (SETTLE_CYCLES) @(posedge pclk);
        forever begin
            @(posedge pclk);
            #(PCLK_HALF_NS / 2);
            sample_memories("high phase");
            memory_samples++;
            @(negedge pclk);
            #(PCLK_HALF_NS / 2);
            sample_memories("low phase");
            memory_samples++;
        end
    end

    // ------------------------------------------------------------------
    // Control outputs from release on
    // ------------------------------------------------------------------

    logic released = 1'b0;
    int   cycles   = 0;

    initial begin
        wait (released);
        repeat (RELEASE_CYCLES) @(posedge pclk);
        forever begin
            @(posedge pclk);
            #(PCLK_HALF_NS / 2);
            sample("high phase");
            cycles++;
            @(negedge pclk);
            #(PCLK_HALF_NS / 2);
            sample("low phase");
        end
    end

    // ------------------------------------------------------------------
    // SPI master
    // ------------------------------------------------------------------

    `include "spi_master.svh"

    int operation_errors = 0;

    task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
        if (value !== expected) begin
            operation_errors++;
            $display("RESET_X %s = 0x%08x, expected 0x%08x", name, value, expected);
        end
    endtask

    // ------------------------------------------------------------------
    // Operation
    // ------------------------------------------------------------------

    localparam logic [7:0]  REGISTER_ID          = 8'h00;
    localparam logic [7:0]  REGISTER_CONTROL     = 8'h01;
    localparam logic [7:0]  REGISTER_STATUS      = 8'h03;
    localparam logic [7:0]  REGISTER_FRAME_COUNT = 8'h05;
    localparam logic [7:0]  REGISTER_EVENT_COUNT = 8'h07;
    localparam logic [7:0]  REGISTER_MBIST       = 8'h0A;
    localparam logic [31:0] CONTROL_RUN          = 32'h0000_0003;
    localparam logic [31:0] CONTROL_CLEAR        = 32'h0000_0010;
    localparam logic [31:0] CONTROL_MBIST        = 32'h0000_0020;
    localparam int          MBIST_TIMEOUT        = 100_000;
    localparam int          FRAMES               = 2;

    // One isolated hit in each bank, rows 0 and 3 at x = 0, 4, 8 and 12
    localparam int HITS = 8;

    function automatic int hit_pixel(input int hit);
        hit_pixel = (hit < 4) ? 4 * hit : 96 + 4 * (hit - 4);
    endfunction

    function automatic int hit_raw(input int hit);
        hit_raw = 5 + hit;
    endfunction

    // Offset 0, gain 1.0 and threshold 1: the energy is the raw height
    localparam logic [31:0] CALIBRATION_UNITY = {12'd0, 12'd1024, 8'd1};

    function automatic int raw_height(input int pixel);
        raw_height = 0;
        for (int hit = 0; hit < HITS; hit++) begin
            if (hit_pixel(hit) == pixel) begin
                raw_height = hit_raw(hit);
            end
        end
    endfunction

    task automatic send_frame();
        for (int pair = 0; pair < 512; pair++) begin
            @(posedge pclk);
            #2;
            pix_valid = 1'b1;
            pix_sof   = (pair == 0);
            pix_a     = 14'(raw_height(2 * pair));
            pix_b     = 14'(raw_height(2 * pair + 1));
        end
        @(posedge pclk);
        #2;
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_a     = 14'd0;
        pix_b     = 14'd0;
    endtask

    // The self-test leaves every memory at zero, so after it the run needs
    // only the calibration of its hit pixels and a clear to be known.
    task automatic operation();
        logic [31:0] value;
        int          waited;

        register_read(REGISTER_ID, value);
        expect_value("ID", value, 32'h4B53_5001);

        register_write(REGISTER_CONTROL, CONTROL_MBIST);
        waited = 0;
        while (mbist_done !== 1'b1 && waited < MBIST_TIMEOUT) begin
            @(posedge pclk);
            waited++;
        end
        $display("RESET_X MBIST ended after %0d cycles, mbist_fail %b", waited, mbist_fail);
        expect_value("mbist_done", {31'd0, mbist_done}, 32'd1);
        expect_value("mbist_fail", {31'd0, mbist_fail}, 32'd0);
        register_read(REGISTER_MBIST, value);
        expect_value("MBIST_RESULT", value, 32'd0);

        for (int hit = 0; hit < HITS; hit++) begin
            spi_transaction(8'h10, 16'(hit_pixel(hit)), 0, CALIBRATION_UNITY, value);
        end

        register_write(REGISTER_CONTROL, CONTROL_CLEAR);
        do begin
            repeat (500) @(posedge pclk);
            register_read(REGISTER_STATUS, value);
        end while (value[1] !== 1'b0 && cycles < 200_000);
        expect_value("STATUS after the clear", value & 32'h0000_0027, 32'd0);

        register_write(REGISTER_CONTROL, CONTROL_RUN);
        repeat (FRAMES) begin
            send_frame();
        end
        repeat (200) @(posedge pclk);

        register_read(REGISTER_FRAME_COUNT, value);
        expect_value("FRAME_COUNT", value, FRAMES);
        register_read(REGISTER_EVENT_COUNT, value);
        expect_value("EVENT_COUNT", value, FRAMES * HITS);
        for (int hit = 0; hit < HITS; hit++) begin
            spi_transaction(8'hA0, {1'b0, 10'(hit_pixel(hit)), 5'(hit_raw(hit))}, 8, 32'd0, value);
            expect_value($sformatf("count of pixel %0d", hit_pixel(hit)), value, FRAMES);
        end
        $display("RESET_X operation: MBIST, %0d calibration writes, clear, %0d frames of %0d hits, %0d reads",
                 HITS, FRAMES, HITS, HITS + 5);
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
        released = 1'b1;
        $display("RESET_X rst_n released at %0.1f ns", $realtime);

        repeat (RELEASE_CYCLES + CHECKED_CYCLES) @(posedge pclk);
        $display("RESET_X checked %0d cycles from %0d cycles after release, out_data %b",
                 CHECKED_CYCLES, RELEASE_CYCLES, out_data);

        operation();

        @(posedge pclk);
        #(PCLK_HALF_NS * 1.5);
        $display("RESET_X checked control outputs in %0d cycles", cycles);
        $display("RESET_X checked %0d memories in %0d samples from cycle %0d of reset",
                 MEMORY_COUNT, memory_samples, SETTLE_CYCLES);
        if (memory_samples == 0 || cycles == 0) begin
            $display("RESET_X FAIL: no memory pin or control output was sampled");
        end else if (unknowns != 0 || spi_refused != 0 || operation_errors != 0) begin
            $display("RESET_X FAIL: %0d unknown samples, %0d refused transactions, %0d wrong values",
                     unknowns, spi_refused, operation_errors);
        end else begin
            $display("RESET_X PASS");
        end
        $finish;
    end

endmodule
