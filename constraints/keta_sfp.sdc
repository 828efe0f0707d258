# ----------------------------------------------------------------------
# keta_sfp.sdc
# Keta-SFP timing constraints for every mode
# ----------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE to func, shift or mbist. Without it the
# file gives the flow's repair mode, which has the functional clocks and
# leaves test_mode and scan_en free so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist flow}} {
    error "keta_sfp.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clock pclk
# ----------------------------------------------------------------------

set pclk_period 10.0
if {$mode eq "shift"} {
    set pclk_period 40.0
}

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.30 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# ----------------------------------------------------------------------
# Clock out_clk
# ----------------------------------------------------------------------

# The forwarded clock exists in the functional modes only. In shift mode
# out_clk is timed as an output of pclk like the scan outputs beside it.
if {$mode ne "shift"} {
    create_generated_clock -name out_clk -source [get_ports pclk] -divide_by 1 [get_ports out_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
    set_clock_uncertainty -hold  0.05 [get_clocks out_clk]
}

# ----------------------------------------------------------------------
# Clock sck
# ----------------------------------------------------------------------

# In shift mode the SPI flops take pclk through the clock mux, so sck
# clocks nothing there and is not created.
if {$mode ne "shift"} {
    create_clock -name sck -period 50.0 [get_ports spi_sck]
    set_clock_uncertainty -setup 1.50 [get_clocks sck]
    set_clock_uncertainty -hold  0.05 [get_clocks sck]
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} elseif {$mode ne "shift"} {
    # Before the tree an ideal out_clk would leave out its own output pad,
    # which delays it as much as the data pads delay the bus. The pad's
    # delay into 10 pF at the slow corner stands in until clocks propagate.
    set_clock_latency 4.5 [get_clocks out_clk]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------

set bist_enables [get_pins */A_BIST_EN]
set clock_mux    [get_cells *u_clock_mux.u_cell]

switch $mode {
    func {
        # Functional mode holds the scan controls and the BIST enables low
        set_case_analysis 0 [get_ports test_mode]
        # Scan shift is off in operation
        set_case_analysis 0 [get_ports scan_en]
        # Macros run from their functional ports
        set_case_analysis 0 $bist_enables
        # check_setup sees pclk on the SPI flops through the clock mux in
        # spite of the case analysis, so the test clock arc is cut as well.
        set_disable_timing -from A1 -to X $clock_mux
    }
    mbist {
        # Self-test runs with test clocking off
        set_case_analysis 0 [get_ports test_mode]
        # Scan shift is off during self-test
        set_case_analysis 0 [get_ports scan_en]
        # Macros run from their BIST ports
        set_case_analysis 1 $bist_enables
        # Test clock arc of the SPI clock mux, cut as in functional mode
        set_disable_timing -from A1 -to X $clock_mux
    }
    shift {
        # Test mode puts every flop on pclk. scan_en stays free, so that both
        # the shift and the capture paths are timed.
        set_case_analysis 1 [get_ports test_mode]
    }
}

# ----------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The output pads' Liberty limits (2.1 pF, 1.2 ns) lie below the 10 pF board
# load, although their tables reach 30 pF. The board limits below bind the
# pads' outside pins instead; the pad drives 10 pF in about 3.8 ns at the
# slow corner.
set_max_capacitance 10.0 [all_outputs]
set_max_transition  4.0  [all_outputs]

# ----------------------------------------------------------------------
# Pixel input
# ----------------------------------------------------------------------

set pixel_inputs [get_ports {pix_valid pix_sof pix_a[*] pix_b[*]}]

if {$mode eq "shift"} {
    set_input_delay -clock pclk -max 10.0 $pixel_inputs
    set_input_delay -clock pclk -min  1.0 $pixel_inputs
} else {
    set_input_delay -clock pclk -max 4.5 $pixel_inputs
    set_input_delay -clock pclk -min 1.0 $pixel_inputs
}

# ----------------------------------------------------------------------
# List-mode and dump output
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    set stream_outputs [get_ports {out_clk out_valid out_data[*]}]
    set_output_delay -clock pclk -max 10.0 $stream_outputs
    set_output_delay -clock pclk -min  0.0 $stream_outputs
} else {
    set stream_outputs [get_ports {out_valid out_data[*]}]
    set_output_delay -clock out_clk -max 5.0 $stream_outputs
    set_output_delay -clock out_clk -min 0.0 $stream_outputs
}

# ----------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    set spi_inputs [get_ports {spi_sck spi_cs_n spi_mosi}]
    set_input_delay  -clock pclk -max 10.0 $spi_inputs
    set_input_delay  -clock pclk -min  1.0 $spi_inputs
    set_output_delay -clock pclk -max 10.0 [get_ports spi_miso]
    set_output_delay -clock pclk -min  0.0 [get_ports spi_miso]
} else {
    set spi_inputs [get_ports {spi_cs_n spi_mosi}]
    set_input_delay  -clock sck -max 20.0 $spi_inputs
    set_input_delay  -clock sck -min  0.0 $spi_inputs
    set_output_delay -clock sck -max 20.0 [get_ports spi_miso]
    set_output_delay -clock sck -min  0.0 [get_ports spi_miso]
}

# ----------------------------------------------------------------------
# Test, reset and status pins
# ----------------------------------------------------------------------

set control_inputs  [get_ports {test_mode scan_en rst_n}]
set status_outputs  [get_ports {mbist_done mbist_fail}]

if {$mode eq "shift"} {
    set_input_delay  -clock pclk -max 10.0 $control_inputs
    set_input_delay  -clock pclk -min  1.0 $control_inputs
    set_output_delay -clock pclk -max 10.0 $status_outputs
    set_output_delay -clock pclk -min  0.0 $status_outputs
} else {
    set_input_delay  -clock pclk -max 4.5 $control_inputs
    set_input_delay  -clock pclk -min 1.0 $control_inputs
    set_output_delay -clock pclk -max 5.0 $status_outputs
    set_output_delay -clock pclk -min 0.0 $status_outputs

    # mbist_done and mbist_fail are levels held from the end of a self-test
    # until the next command, so they get two cycles. One cycle cannot hold
    # the clock tree plus 4.5 ns of output pad into 10 pF. mbist_ctrl never
    # changes them on consecutive cycles, and asserts so.
    set_multicycle_path 2 -setup -to $status_outputs
    # Hold stays on the launching edge for the two-cycle status outputs
    set_multicycle_path 1 -hold -to $status_outputs
}

# ----------------------------------------------------------------------
# Chip reset
# ----------------------------------------------------------------------

# rst_n is asynchronous to both clocks. Its path to the reset pins is
# bounded to one pclk period of wire and buffering.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer and the stopped sck absorb any hold-time skew.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings between pclk and sck
# ----------------------------------------------------------------------

# The request and acknowledge toggles pass through two-flop synchronizers
# and the held words stay stable until acknowledged. Each crossing is
# bounded to one pclk period, so that a held word settles before the
# synchronized toggle samples it.
if {$mode ne "shift"} {
    # Acknowledge toggle, held read data and status flags into sck
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sck]
    # Request toggle and held request word into pclk
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sck] -to [get_clocks pclk]
    # Hold across the crossing is covered by the synchronizers
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks sck]
    # Hold across the crossing is covered by the synchronizers
    set_false_path -hold -from [get_clocks sck] -to [get_clocks pclk]
}

# ----------------------------------------------------------------------
# Repair mode only
# ----------------------------------------------------------------------

# With test_mode free the SPI flops see pclk as well as sck, which gives
# port paths that exist only in test mode. Shift mode times those ports
# against pclk, so the flow leaves them out here.
if {$mode eq "flow"} {
    # test_mode is static, so its select of the scan outputs at the pads
    # never switches while out_clk samples them
    set_false_path -from [get_ports test_mode] -to [get_ports {out_data[*]}]
    # MISO launched from pclk through the clock mux occurs in test mode only
    set_false_path -from [get_clocks pclk] -to [get_ports spi_miso]
    # SPI inputs captured on pclk through the clock mux occur in test mode only
    set_false_path -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks pclk]
    # scan_en changes only with the 40 ns shift clock, as shift mode times it,
    # so its paths to the scan and clock-gate enables get four pclk cycles here
    set_multicycle_path 4 -setup -from [get_ports {scan_en test_mode}]
    # Hold of the four-cycle scan_en paths stays on the launching edge
    set_multicycle_path 3 -hold -from [get_ports {scan_en test_mode}]
}
