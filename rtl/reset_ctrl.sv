// ----------------------------------------------------------------------
// reset_ctrl.sv
// Chip, datapath and SPI reset generation
// ----------------------------------------------------------------------

module reset_ctrl (
    input  wire  pclk,
    input  wire  rst_n_pad,
    input  wire  spi_cs_n,
    input  wire  test_mode,
    input  wire  soft_reset,
    output wire  rst_n,
    output wire  dp_rst_n,
    output wire  spi_rst_n,
    output wire  shifter_rst_n,
    output logic dp_reset_active
);

    localparam int SOFT_CYCLES = 16;

    logic       chip_release;
    logic [3:0] soft_count;

    // ------------------------------------------------------------------
    // Chip reset synchronizer
    // ------------------------------------------------------------------

    sync_2ff u_sync_reset (
        .clock    (pclk),
        .reset_n  (rst_n_pad),
        .data_in  (1'b1),
        .data_out (chip_release)
    );

    // ------------------------------------------------------------------
    // Soft reset of the datapath
    // ------------------------------------------------------------------

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            dp_reset_active <= 1'b0;
        end else if (soft_reset || dp_reset_active) begin
            dp_reset_active <= !(dp_reset_active && soft_count == 4'(SOFT_CYCLES - 1));
        end
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            soft_count <= '0;
        end else if (dp_reset_active) begin
            soft_count <= soft_count + 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Reset outputs with test bypass
    // ------------------------------------------------------------------

    // dp_reset_active is cleared through its own reset pin by rst_n, so it
    // always falls after rst_n does and the AND below cannot pulse high.
    assign rst_n         = test_mode ? rst_n_pad : chip_release;
    assign dp_rst_n      = test_mode ? rst_n_pad : (chip_release && !dp_reset_active);
    assign spi_rst_n     = rst_n_pad;
    assign shifter_rst_n = test_mode ? rst_n_pad : (rst_n_pad && !spi_cs_n);

endmodule
