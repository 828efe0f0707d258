// ----------------------------------------------------------------------
// keta_core.sv
// Keta-SFP core logic inside the pad ring
// ----------------------------------------------------------------------

module keta_core #(
    parameter int QUEUE_DEPTH = 16
) (
    input  wire        pclk,
    input  wire        rst_n_pad,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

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

    output wire        mbist_done,
    output wire        mbist_fail,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------
    // Scan ports
    // ------------------------------------------------------------------

    // The layout flow stitches the chains from scan_in to scan_out and
    // connects scan_en, so the RTL leaves them unloaded and tied low.
    assign scan_out = 8'd0;

    // The output bus is timed against pclk itself, taken from a clock
    // tree leaf beside the output registers.
    assign out_clk = pclk;

    // ------------------------------------------------------------------
    // Resets and SPI clock
    // ------------------------------------------------------------------

    wire rst_n;
    wire output_rst_n;
    wire dp_rst_n;
    wire spi_rst_n;
    wire shifter_rst_n;
    wire access_allow;
    wire bist_allow;
    wire dp_reset_active;
    wire soft_reset;
    wire spi_clock;

    reset_ctrl u_reset_ctrl (
        .pclk            (pclk),
        .rst_n_pad       (rst_n_pad),
        .spi_cs_n        (spi_cs_n),
        .test_mode       (test_mode),
        .soft_reset      (soft_reset),
        .rst_n           (rst_n),
        .output_rst_n    (output_rst_n),
        .dp_rst_n        (dp_rst_n),
        .spi_rst_n       (spi_rst_n),
        .shifter_rst_n   (shifter_rst_n),
        .access_allow    (access_allow),
        .bist_allow      (bist_allow),
        .dp_reset_active (dp_reset_active)
    );

    clock_mux u_clock_mux (
        .clock_function (spi_sck),
        .clock_test     (pclk),
        .test_mode      (test_mode),
        .clock_out      (spi_clock)
    );

    // ------------------------------------------------------------------
    // SPI slave and handshake
    // ------------------------------------------------------------------

    wire        error_flag;
    wire        pending;
    wire [31:0] read_data;
    wire        handover;
    wire        handover_write;
    wire [1:0]  handover_space;
    wire        handover_reserved;
    wire [15:0] handover_address;
    wire [31:0] handover_data;

    wire        request_valid;
    wire        request_write;
    wire [1:0]  request_space;
    wire        request_reserved;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        response_valid;
    wire [31:0] response_data;

    spi_slave u_spi_slave (
        .spi_clock         (spi_clock),
        .spi_rst_n         (spi_rst_n),
        .shifter_rst_n     (shifter_rst_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .chip_ready        (rst_n),
        .error_flag        (error_flag),
        .pending           (pending),
        .read_data         (read_data),
        .handover          (handover),
        .handover_write    (handover_write),
        .handover_space    (handover_space),
        .handover_reserved (handover_reserved),
        .handover_address  (handover_address),
        .handover_data     (handover_data)
    );

    spi_sync u_spi_sync (
        .spi_clock         (spi_clock),
        .spi_rst_n         (spi_rst_n),
        .spi_cs_n          (spi_cs_n),
        .test_mode         (test_mode),
        .handover          (handover),
        .handover_write    (handover_write),
        .handover_space    (handover_space),
        .handover_reserved (handover_reserved),
        .handover_address  (handover_address),
        .handover_data     (handover_data),
        .pending           (pending),
        .read_data         (read_data),
        .pclk              (pclk),
        .rst_n             (rst_n),
        .request_valid     (request_valid),
        .request_write     (request_write),
        .request_space     (request_space),
        .request_reserved  (request_reserved),
        .request_address   (request_address),
        .request_data      (request_data),
        .response_valid    (response_valid),
        .response_data     (response_data)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    wire             enable;
    wire             list_enable;
    wire [14:0]      bin_base;
    wire [3:0]       bin_shift;
    wire [13:0]      raw_floor;
    wire             dump_start;
    wire             dump_busy;
    wire             clear_start;
    wire             clear_busy;
    wire             mbist_start;
    wire             dump_start_next;
    wire             clear_start_next;
    wire             mbist_busy;
    wire [8:0]       mbist_result;
    wire [31:0]      frame_count;
    wire [15:0]      short_frames;
    wire [15:0]      long_frames;
    wire             in_frame;
    wire [31:0]      event_count;
    wire [31:0]      below_base;
    wire [31:0]      list_drops;
    wire [7:0][15:0] drop_count;
    wire             cal_pending;

    wire             cal_request;
    wire             cal_request_next;
    wire             cal_write;
    wire [9:0]       cal_pixel;
    wire [31:0]      cal_write_data;
    wire             cal_done;
    wire             cal_refused;
    wire [31:0]      cal_read_data;
    wire             hist_request;
    wire             hist_request_next;
    wire [9:0]       hist_pixel;
    wire [4:0]       hist_bin;
    wire             hist_done;
    wire [15:0]      hist_count;

    regs u_regs (
        .pclk              (pclk),
        .rst_n             (rst_n),
        .request_valid     (request_valid),
        .request_write     (request_write),
        .request_space     (request_space),
        .request_reserved  (request_reserved),
        .request_address   (request_address),
        .request_data      (request_data),
        .response_valid    (response_valid),
        .response_data     (response_data),
        .error_flag        (error_flag),
        .enable            (enable),
        .list_enable       (list_enable),
        .bin_base          (bin_base),
        .bin_shift         (bin_shift),
        .raw_floor         (raw_floor),
        .soft_reset        (soft_reset),
        .dump_start        (dump_start),
        .clear_start       (clear_start),
        .mbist_start       (mbist_start),
        .dump_start_next   (dump_start_next),
        .clear_start_next  (clear_start_next),
        .dp_reset_active   (dp_reset_active),
        .dump_busy         (dump_busy),
        .clear_busy        (clear_busy),
        .mbist_busy        (mbist_busy),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail),
        .mbist_result      (mbist_result),
        .frame_count       (frame_count),
        .short_frames      (short_frames),
        .long_frames       (long_frames),
        .in_frame          (in_frame),
        .event_count       (event_count),
        .below_base        (below_base),
        .list_drops        (list_drops),
        .drop_count        (drop_count),
        .cal_pending       (cal_pending),
        .cal_request       (cal_request),
        .cal_request_next  (cal_request_next),
        .cal_write         (cal_write),
        .cal_pixel         (cal_pixel),
        .cal_write_data    (cal_write_data),
        .cal_done          (cal_done),
        .cal_refused       (cal_refused),
        .cal_read_data     (cal_read_data),
        .hist_request      (hist_request),
        .hist_request_next (hist_request_next),
        .hist_pixel        (hist_pixel),
        .hist_bin          (hist_bin),
        .hist_done         (hist_done),
        .hist_count        (hist_count)
    );

    // ------------------------------------------------------------------
    // Memory self-test
    // ------------------------------------------------------------------

    wire [8:0] bist_enable;
    wire [8:0] bist_memory_enable;
    wire       bist_write;
    wire       bist_read;
    wire [9:0] bist_address;
    wire       bist_data;
    wire [8:0] bist_check;
    wire       bist_expect;
    wire       bist_clear;
    wire [8:0] bist_fail;

    mbist_ctrl u_mbist_ctrl (
        .pclk               (pclk),
        .rst_n              (rst_n),
        .mbist_start        (mbist_start),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .mbist_result       (mbist_result),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail)
    );

    // ------------------------------------------------------------------
    // Clock groups
    // ------------------------------------------------------------------

    wire        front_clock;
    wire [7:0]  bank_clock;
    wire        output_clock;
    wire [6:0]  front_due;
    wire [7:0]  bank_due;
    wire [7:0]  slot_pending;
    wire        output_due;
    wire        event_found;
    wire [9:0]  event_pixel;
    wire        dump_request_next;
    wire [9:0]  dump_pixel;

    clock_groups u_clock_groups (
        .pclk              (pclk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .pix_valid         (pix_valid),
        .front_due         (front_due),
        .cal_request_next  (cal_request_next),
        .bank_due          (bank_due),
        .slot_pending      (slot_pending),
        .event_found       (event_found),
        .event_pixel       (event_pixel),
        .hist_request_next (hist_request_next),
        .hist_pixel        (hist_pixel),
        .dump_request_next (dump_request_next),
        .dump_pixel        (dump_pixel),
        .clear_start_next  (clear_start_next),
        .output_due        (output_due),
        .list_enable       (list_enable),
        .request_valid     (request_valid),
        .dump_start_next   (dump_start_next),
        .mbist_start       (mbist_start),
        .bist_enable       (bist_enable),
        .front_clock       (front_clock),
        .bank_clock        (bank_clock),
        .output_clock      (output_clock)
    );

    // ------------------------------------------------------------------
    // Pixel input and calibration
    // ------------------------------------------------------------------

    wire        lane_read;
    wire [8:0]  lane_pair;
    wire [63:0] lane_word;
    wire        pair_valid;
    wire        pair_empty;
    wire [8:0]  pair_index;
    wire [13:0] pair_even;
    wire [13:0] pair_odd;

    pix_rx u_pix_rx (
        .pclk         (pclk),
        .front_clock  (front_clock),
        .dp_rst_n     (dp_rst_n),
        .pix_valid    (pix_valid),
        .pix_sof      (pix_sof),
        .pix_a        (pix_a),
        .pix_b        (pix_b),
        .enable       (enable),
        .mbist_busy   (mbist_busy),
        .raw_floor    (raw_floor),
        .lane_read    (lane_read),
        .lane_pair    (lane_pair),
        .pair_valid   (pair_valid),
        .pair_empty   (pair_empty),
        .pair_index   (pair_index),
        .pair_even    (pair_even),
        .pair_odd     (pair_odd),
        .frame_count  (frame_count),
        .short_frames (short_frames),
        .long_frames  (long_frames),
        .in_frame     (in_frame),
        .clock_due    (front_due[0])
    );

    cal_port u_cal_port (
        .clock              (front_clock),
        .rst_n              (rst_n),
        .access_allow       (access_allow),
        .bist_allow         (bist_allow),
        .mbist_busy         (mbist_busy),
        .lane_read          (lane_read),
        .lane_pair          (lane_pair),
        .lane_word          (lane_word),
        .cal_request        (cal_request),
        .cal_write          (cal_write),
        .cal_pixel          (cal_pixel),
        .cal_write_data     (cal_write_data),
        .cal_done           (cal_done),
        .cal_refused        (cal_refused),
        .cal_read_data      (cal_read_data),
        .cal_pending        (cal_pending),
        .bist_enable        (bist_enable[0]),
        .bist_memory_enable (bist_memory_enable[0]),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address[8:0]),
        .bist_data          (bist_data),
        .bist_check         (bist_check[0]),
        .bist_expect        (bist_expect),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail[0]),
        .clock_due          (front_due[1])
    );

    // ------------------------------------------------------------------
    // Correction lanes
    // ------------------------------------------------------------------

    wire        even_valid;
    wire [8:0]  even_pair;
    wire [13:0] even_energy;
    wire        odd_valid;
    wire [8:0]  odd_pair;
    wire [13:0] odd_energy;

    cal_lane u_lane_even (
        .clock      (front_clock),
        .dp_rst_n   (dp_rst_n),
        .in_valid   (pair_valid),
        .in_empty   (pair_empty),
        .in_pair    (pair_index),
        .in_raw     (pair_even),
        .in_entry   (lane_word[31:0]),
        .out_valid  (even_valid),
        .out_pair   (even_pair),
        .out_energy (even_energy),
        .clock_due  (front_due[2])
    );

    cal_lane u_lane_odd (
        .clock      (front_clock),
        .dp_rst_n   (dp_rst_n),
        .in_valid   (pair_valid),
        .in_empty   (pair_empty),
        .in_pair    (pair_index),
        .in_raw     (pair_odd),
        .in_entry   (lane_word[63:32]),
        .out_valid  (odd_valid),
        .out_pair   (odd_pair),
        .out_energy (odd_energy),
        .clock_due  (front_due[3])
    );

    // ------------------------------------------------------------------
    // Events and binning
    // ------------------------------------------------------------------

    wire                  window_valid;
    wire [8:0]            window_centre;
    wire [2:0][3:0][13:0] window_energy;
    wire [14:0]           event_energy;
    wire                  event_shared;

    nbr_window u_nbr_window (
        .clock         (front_clock),
        .dp_rst_n      (dp_rst_n),
        .even_valid    (even_valid),
        .even_pair     (even_pair),
        .even_energy   (even_energy),
        .odd_valid     (odd_valid),
        .odd_pair      (odd_pair),
        .odd_energy    (odd_energy),
        .window_valid  (window_valid),
        .window_centre (window_centre),
        .window_energy (window_energy),
        .clock_due     (front_due[4])
    );

    clu_event u_clu_event (
        .clock         (front_clock),
        .dp_rst_n      (dp_rst_n),
        .window_valid  (window_valid),
        .window_centre (window_centre),
        .window_energy (window_energy),
        .event_found   (event_found),
        .event_pixel   (event_pixel),
        .event_energy  (event_energy),
        .event_shared  (event_shared),
        .clock_due     (front_due[5])
    );

    wire        update_valid;
    wire [2:0]  update_bank;
    wire [9:0]  update_word;
    wire [1:0]  update_lane;
    wire        event_valid;
    wire [25:0] event_record;

    bin_map u_bin_map (
        .clock        (front_clock),
        .dp_rst_n     (dp_rst_n),
        .bin_base     (bin_base),
        .bin_shift    (bin_shift),
        .event_found  (event_found),
        .event_pixel  (event_pixel),
        .event_energy (event_energy),
        .event_shared (event_shared),
        .update_valid (update_valid),
        .update_bank  (update_bank),
        .update_word  (update_word),
        .update_lane  (update_lane),
        .event_valid  (event_valid),
        .event_record (event_record),
        .event_count  (event_count),
        .below_base   (below_base),
        .clock_due    (front_due[6])
    );

    // ------------------------------------------------------------------
    // Histograms and output
    // ------------------------------------------------------------------

    wire        dump_request;
    wire [2:0]  dump_group;
    wire        dump_done;
    wire [63:0] dump_data;

    hist_array #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_hist_array (
        .pclk               (pclk),
        .bank_clock         (bank_clock),
        .rst_n              (rst_n),
        .dp_rst_n           (dp_rst_n),
        .access_allow       (access_allow),
        .bist_allow         (bist_allow),
        .update_valid       (update_valid),
        .update_bank        (update_bank),
        .update_word        (update_word),
        .update_lane        (update_lane),
        .hist_request       (hist_request),
        .hist_pixel         (hist_pixel),
        .hist_bin           (hist_bin),
        .hist_done          (hist_done),
        .hist_count         (hist_count),
        .dump_request       (dump_request),
        .dump_pixel         (dump_pixel),
        .dump_group         (dump_group),
        .dump_done          (dump_done),
        .dump_data          (dump_data),
        .clear_start        (clear_start),
        .clear_busy         (clear_busy),
        .drop_count         (drop_count),
        .mbist_busy         (mbist_busy),
        .bist_enable        (bist_enable[8:1]),
        .bist_memory_enable (bist_memory_enable[8:1]),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_check         (bist_check[8:1]),
        .bist_expect        (bist_expect),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail[8:1]),
        .bank_due           (bank_due),
        .slot_pending       (slot_pending)
    );

    out_stream u_out_stream (
        .clock             (output_clock),
        .rst_n             (output_rst_n),
        .dp_rst_n          (dp_rst_n),
        .access_allow      (access_allow),
        .list_enable       (list_enable),
        .event_valid       (event_valid),
        .event_record      (event_record),
        .list_drops        (list_drops),
        .dump_start        (dump_start),
        .dump_busy         (dump_busy),
        .dump_request      (dump_request),
        .dump_request_next (dump_request_next),
        .dump_pixel        (dump_pixel),
        .dump_group        (dump_group),
        .dump_done         (dump_done),
        .dump_data         (dump_data),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .clock_due         (output_due)
    );

endmodule
