// ----------------------------------------------------------------------
// keta_sfp.sv
// Keta-SFP chip top with pad ring
// ----------------------------------------------------------------------

module keta_sfp (
    input  wire        pclk,
    input  wire        pix_valid,
    input  wire        pix_sof,
    input  wire [13:0] pix_a,
    input  wire [13:0] pix_b,
    output wire        out_clk,
    output wire        out_valid,
    output wire [25:0] out_data,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    output wire        mbist_done,
    output wire        mbist_fail
);

    wire        pclk_core;
    wire        pix_valid_core;
    wire        pix_sof_core;
    wire [13:0] pix_a_core;
    wire [13:0] pix_b_core;
    wire        out_clk_core;
    wire        out_valid_core;
    wire [25:0] out_data_core;
    wire        spi_sck_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        rst_n_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire        mbist_done_core;
    wire        mbist_fail_core;
    wire [7:0]  scan_out_core;

    // ------------------------------------------------------------------
    // West signal pads
    // ------------------------------------------------------------------

    pad_in u_pad_pclk      (.pad (pclk),      .core (pclk_core));
    pad_in u_pad_pix_valid (.pad (pix_valid), .core (pix_valid_core));
    pad_in u_pad_pix_sof   (.pad (pix_sof),   .core (pix_sof_core));

    for (genvar i = 0; i < 14; i++) begin : u_pad_pix_a
        pad_in u_pad (.pad (pix_a[i]), .core (pix_a_core[i]));
    end

    // ------------------------------------------------------------------
    // North signal pads
    // ------------------------------------------------------------------

    for (genvar i = 0; i < 14; i++) begin : u_pad_pix_b
        pad_in u_pad (.pad (pix_b[i]), .core (pix_b_core[i]));
    end

    // ------------------------------------------------------------------
    // East signal pads
    // ------------------------------------------------------------------

    pad_out u_pad_out_clk   (.core (out_clk_core),   .pad (out_clk));
    pad_out u_pad_out_valid (.core (out_valid_core), .pad (out_valid));

    for (genvar i = 0; i < 8; i++) begin : u_pad_out_data_scan
        pad_out_scan u_pad (
            .core      (out_data_core[i]),
            .scan      (scan_out_core[i]),
            .test_mode (test_mode_core),
            .pad       (out_data[i])
        );
    end

    for (genvar i = 8; i < 26; i++) begin : u_pad_out_data
        pad_out u_pad (.core (out_data_core[i]), .pad (out_data[i]));
    end

    // ------------------------------------------------------------------
    // South signal pads
    // ------------------------------------------------------------------

    pad_in  u_pad_spi_sck    (.pad (spi_sck),         .core (spi_sck_core));
    pad_in  u_pad_spi_cs_n   (.pad (spi_cs_n),        .core (spi_cs_n_core));
    pad_in  u_pad_spi_mosi   (.pad (spi_mosi),        .core (spi_mosi_core));
    pad_out u_pad_spi_miso   (.core (spi_miso_core),  .pad (spi_miso));
    pad_in  u_pad_rst_n      (.pad (rst_n),           .core (rst_n_core));
    pad_in  u_pad_test_mode  (.pad (test_mode),       .core (test_mode_core));
    pad_in  u_pad_scan_en    (.pad (scan_en),         .core (scan_en_core));
    pad_out u_pad_mbist_done (.core (mbist_done_core), .pad (mbist_done));
    pad_out u_pad_mbist_fail (.core (mbist_fail_core), .pad (mbist_fail));

    // ------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------

    (* keep *) pad_vdd   u_pad_vdd_w0   ();
    (* keep *) pad_vdd   u_pad_vdd_w1   ();
    (* keep *) pad_vss   u_pad_vss_w0   ();
    (* keep *) pad_vss   u_pad_vss_w1   ();
    (* keep *) pad_iovdd u_pad_iovdd_w0 ();
    (* keep *) pad_iovss u_pad_iovss_w0 ();

    (* keep *) pad_vdd   u_pad_vdd_n0   ();
    (* keep *) pad_vss   u_pad_vss_n0   ();
    (* keep *) pad_iovdd u_pad_iovdd_n0 ();
    (* keep *) pad_iovss u_pad_iovss_n0 ();

    (* keep *) pad_vdd   u_pad_vdd_e0   ();
    (* keep *) pad_vss   u_pad_vss_e0   ();
    (* keep *) pad_iovdd u_pad_iovdd_e0 ();
    (* keep *) pad_iovss u_pad_iovss_e0 ();

    (* keep *) pad_vdd   u_pad_vdd_s0   ();
    (* keep *) pad_vdd   u_pad_vdd_s1   ();
    (* keep *) pad_vss   u_pad_vss_s0   ();
    (* keep *) pad_vss   u_pad_vss_s1   ();
    (* keep *) pad_iovdd u_pad_iovdd_s0 ();
    (* keep *) pad_iovss u_pad_iovss_s0 ();

    // ------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------

    keta_core u_core (
        .pclk       (pclk_core),
        .rst_n_pad  (rst_n_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .pix_valid  (pix_valid_core),
        .pix_sof    (pix_sof_core),
        .pix_a      (pix_a_core),
        .pix_b      (pix_b_core),
        .out_clk    (out_clk_core),
        .out_valid  (out_valid_core),
        .out_data   (out_data_core),
        .spi_sck    (spi_sck_core),
        .spi_cs_n   (spi_cs_n_core),
        .spi_mosi   (spi_mosi_core),
        .spi_miso   (spi_miso_core),
        .mbist_done (mbist_done_core),
        .mbist_fail (mbist_fail_core),
        .scan_in    (pix_a_core[7:0]),
        .scan_out   (scan_out_core)
    );

endmodule
