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
    output wire  output_rst_n,
    output wire  dp_rst_n,
    output wire  spi_rst_n,
    output wire  shifter_rst_n,
    output wire  access_allow,
    output wire  bist_allow,
    output logic dp_reset_active
);

    localparam int SOFT_CYCLES = 16;

    logic       chip_access;
    logic       chip_release;
    logic       chip_settled;
    logic [3:0] soft_count;

    // ------------------------------------------------------------------
    // Chip reset synchronizer
    // ------------------------------------------------------------------

    reset_sync u_sync_reset (
        .clock      (pclk),
        .reset_n    (rst_n_pad),
        .access_out (chip_access),
        .data_out   (chip_release),
        .settled    (chip_settled)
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
    assign output_rst_n  = test_mode ? rst_n_pad : chip_settled;
    assign dp_rst_n      = test_mode ? rst_n_pad : (chip_release && !dp_reset_active);
    assign spi_rst_n     = rst_n_pad;
    assign shifter_rst_n = test_mode ? rst_n_pad : (rst_n_pad && !spi_cs_n);

    // ------------------------------------------------------------------
    // Memory and output access
    // ------------------------------------------------------------------

    // access_allow holds the memories' functional enables and out_valid
    // low from the edge that starts the chip reset or the datapath reset. bist_allow holds the BIST enables low for
    // the chip reset alone, since the datapath reset clears nothing that
    // the self-test drives. Their paths are short, so they settle within
    // the cycle while the clears still ripple through the logic behind
    // the macro pins, which may take longer.
    assign access_allow = test_mode || (chip_access && !dp_reset_active);
    assign bist_allow   = test_mode || chip_access;

    // The constraints leave out the paths through the clear arcs to the
    // macro inputs and the output bus, on the ground checked here. These
    // nets change only just after a rising edge, so the falling edge sees
    // each cycle's values.
    always @(negedge pclk) begin
        if (!test_mode && !dp_rst_n) begin
            assert (!access_allow);
        end
        if (!test_mode && !rst_n) begin
            assert (!bist_allow);
        end
    end

endmodule
