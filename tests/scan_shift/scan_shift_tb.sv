// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through all eight chains
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAIN_COUNT     = 8;
    localparam int  STREAM_LIMIT    = 16384;
    localparam real START_NS        = 1.0;
    localparam real PCLK_HALF_NS    = 20.0;
    localparam int  SETTLE_CYCLES   = 4;
    localparam int  REPORTED_ERRORS = 20;

    // ------------------------------------------------------------------
    // Ports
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

    wire  [25:0] out_data;
    wire   [4:0] unused_outputs;

    // Inputs start unknown and are driven 1 ns later, as in the reset
    // simulation, so that no input misses its first edge.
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
        .out_clk    (unused_outputs[0]),
        .out_valid  (unused_outputs[1]),
        .out_data   (out_data),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (unused_outputs[2]),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_done (unused_outputs[3]),
        .mbist_fail (unused_outputs[4])
    );

    // ------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------

    int chain_length [CHAIN_COUNT];
    int longest;
    int length_missing = 0;

    task automatic read_lengths();
        int value;
        longest = 0;
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            if ($value$plusargs($sformatf("chain_length_%0d=%%d", k), value) && value > 0) begin
                chain_length[k] = value;
                if (value > longest) begin
                    longest = value;
                end
            end else begin
                chain_length[k] = 0;
                length_missing++;
                $display("SCAN_SHIFT no length given for chain %0d", k);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Shift stream
    // ------------------------------------------------------------------

    // Each chain gets the flush pattern 0011 for one longest chain, then
    // as many bits of a 15-bit LFSR sequence seeded apart for each chain.
    // A chain that is off by a multiple of four flops passes the flush
    // pattern, so the sequence pins the exact length and shows two chains
    // crossed.
    logic [CHAIN_COUNT-1:0] stream [STREAM_LIMIT];
    int                     stream_bits;

    task automatic build_stream();
        logic [14:0] state [CHAIN_COUNT];
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            state[k] = 15'h0ace + 15'(k) * 15'h0f31;
        end
        stream_bits = 2 * longest;
        for (int index = 0; index < stream_bits; index++) begin
            for (int k = 0; k < CHAIN_COUNT; k++) begin
                if (index < longest) begin
                    stream[index][k] = ((index + k) % 4) >= 2;
                end else begin
                    stream[index][k] = state[k][14];
                    state[k]         = {state[k][13:0], state[k][14] ^ state[k][13]};
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------

    int compared   [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int unknowns   [CHAIN_COUNT];
    int first_bad  [CHAIN_COUNT];
    int reported = 0;

    task automatic compare(input int k, input int index, input logic value);
        logic expected;
        expected = stream[index][k];
        compared[k]++;
        if (value === expected) begin
            return;
        end
        if (value !== 1'b0 && value !== 1'b1) begin
            unknowns[k]++;
        end else begin
            mismatches[k]++;
        end
        if (first_bad[k] < 0) begin
            first_bad[k] = index;
        end
        if (reported < REPORTED_ERRORS) begin
            reported++;
            $display("SCAN_SHIFT chain %0d bit %0d out_data[%0d] = %b, expected %b at %0.1f ns",
                     k, index, k, value, expected, $realtime);
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    int total_cycles;
    int failures;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("scan_shift.vcd");
            $dumpvars(0, scan_shift_tb);
        end

        read_lengths();
        if (length_missing > 0 || 2 * longest > STREAM_LIMIT) begin
            $display("SCAN_SHIFT FAIL: chain lengths missing or above %0d", STREAM_LIMIT / 2);
            $finish;
        end
        build_stream();
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            compared[k]   = 0;
            mismatches[k] = 0;
            unknowns[k]   = 0;
            first_bad[k]  = -1;
        end

        // Test mode, shift enabled, reset held off
        #(START_NS);
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_a     = 14'd0;
        pix_b     = 14'd0;
        spi_sck   = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;
        rst_n     = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b1;

        repeat (SETTLE_CYCLES) @(negedge pclk);

        // Shift
        // Bit i enters on rising edge i and reaches out_data[k] after
        // rising edge i + length - 1. Inputs change and outputs are
        // sampled at the falling edge, half a shift cycle from both.
        total_cycles = stream_bits + longest - 1;
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            pix_a[CHAIN_COUNT-1:0] = cycle < stream_bits ? stream[cycle] : '0;
            @(posedge pclk);
            @(negedge pclk);
            for (int k = 0; k < CHAIN_COUNT; k++) begin
                int index;
                index = cycle - chain_length[k] + 1;
                if (index >= 0 && index < stream_bits) begin
                    compare(k, index, out_data[k]);
                end
            end
        end

        // Verdict
        failures = 0;
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            $display("SCAN_SHIFT chain %0d length %0d compared %0d mismatches %0d unknowns %0d first_bad %0d",
                     k, chain_length[k], compared[k], mismatches[k], unknowns[k], first_bad[k]);
            if (compared[k] != stream_bits || mismatches[k] != 0 || unknowns[k] != 0) begin
                failures++;
            end
        end
        $display("SCAN_SHIFT shifted %0d cycles of %0.1f ns", total_cycles, 2.0 * PCLK_HALF_NS);
        if (failures == 0) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
        end
        $finish;
    end

endmodule
