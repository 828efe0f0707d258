# ----------------------------------------------------------------------
# 4_cts.tcl
# pclk tree, clock taps and timing repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set session_start [clock seconds]

proc report_usage {step start} {
    set status [open /proc/[pid]/status]
    set peak_kb 0
    foreach line [split [read $status] \n] {
        if {[regexp {^VmHWM:\s+(\d+)} $line -> peak_kb]} {
            break
        }
    }
    close $status
    puts [format "%-20s %6d s   peak memory %5.2f GB" $step \
              [expr {[clock seconds] - $start}] [expr {$peak_kb / 1048576.0}]]
}

# ----------------------------------------------------------------------
# Database and corners
# ----------------------------------------------------------------------

# Repair covers hold at the fast corner, so both corners are loaded
# ahead of the database.
if {[[ord::get_db] getChip] ne "NULL"} {
    error "4_cts.tcl loads both corners and needs a session of its own"
}
define_corners slow fast
foreach lib [env_or SLOW_LIB_FILES ""] {
    read_liberty -corner slow $lib
}
foreach lib [env_or FAST_LIB_FILES ""] {
    read_liberty -corner fast $lib
}
if {[env_or SLOW_LIB_FILES ""] eq ""} {
    read_liberty -corner slow $::kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $::kit_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -corner fast $::kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $::kit_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach master $::sram_masters {
        read_liberty -corner slow [runtime_view $::kit_dir/lib/${master}_slow_1p08V_125C.lib]
        read_liberty -corner fast [runtime_view $::kit_dir/lib/${master}_fast_1p32V_m55C.lib]
    }
}
read_db $::results_dir/3_place.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Clock gates, pads and the hold-only cells stay out of repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set report_file $::reports_dir/4_cts.rpt
file delete $report_file

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

set step_start [clock seconds]
source [file dirname [info script]]/cts_leaves.tcl

# The gate copies take their test enable from the scan enable leaf of
# the gate that they copy, beyond its fanout of eight, so the scan
# enable tree is built again over every pin.
source [file dirname [info script]]/scan_tree.tcl
source [file dirname [info script]]/cts_trunk.tcl

# The gate copies load the enable and test-enable nets beyond the
# fanout limit, which repair mends before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement
report_usage "leaves" $step_start

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The pclk tree is complete down to the gates and taps, so the builder
# only makes the branch behind the SPI clock mux, which carries pclk in
# shift mode alone.
set spi_clock_net [[[[$block findInst u_core.u_clock_mux.u_cell] findITerm X] getNet] getName]

set step_start [clock seconds]
clock_tree_synthesis \
    -clk_nets                      $spi_clock_net \
    -sink_clustering_enable \
    -sink_clustering_size          [env_or CTS_CLUSTER_SIZE 8] \
    -sink_clustering_max_diameter  [env_or CTS_CLUSTER_DIAMETER 100] \
    -macro_clustering_size         [env_or CTS_CLUSTER_SIZE 8] \
    -macro_clustering_max_diameter [env_or CTS_CLUSTER_DIAMETER 100] \
    -distance_between_buffers      [env_or CTS_BUF_DISTANCE 100] \
    -buf_list                      [env_or CTS_BUF_LIST {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}] \
    -root_buf                      [env_or CTS_ROOT_BUF sg13g2_buf_16] \
    -repair_clock_nets
report_usage "clock tree" $step_start

set_placement_padding -global -left 0 -right 0
detailed_placement
save_stage 4_1_tree.odb

# ----------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------

# The port budgets count from the propagated clock from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Spoke balance and forwarded clock
# ----------------------------------------------------------------------

set step_start [clock seconds]
set tree_latest [balance_spokes]
balance_spi_mux $tree_latest $balance_margin
place_out_clk_tap [env_or CTS_OUT_CLK_LEAD 0.9]
detailed_placement
estimate_parasitics -placement
report_usage "balance" $step_start

utl::teeFileBegin $report_file
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
utl::teeFileEnd

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set step_start [clock seconds]
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0.0] -repair_tns 100
report_usage "setup repair" $step_start

# With both corners in one session the forwarded clock's latency mixes
# them, so the output bus shows fast data against a slow out_clk and a
# hold miss of over 4 ns that no corner has. Its hold is left out of this
# repair and judged by sign-off one corner at a time.
set_false_path -hold -to [get_ports {out_valid out_data[*]}]

set step_start [clock seconds]
repair_timing -hold -hold_margin [env_or HOLD_SLACK_MARGIN 0.05]
report_usage "hold repair" $step_start

# ----------------------------------------------------------------------
# Output bus hold
# ----------------------------------------------------------------------

# The out_clk pad rises about half a nanosecond slower than the data
# pads fall at the fast corner, more than the out_clk spoke can lead by.
# A delay cell ahead of each output pad covers the rest, taken from the
# setup margin of the bus, which is over 1.5 ns at the slow corner.
set hold_delay_master [env_or CTS_OUT_HOLD_DELAY sg13g2_dlygate4sd3_1]
if {$hold_delay_master ne ""} {
    set count 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^out_(data\[\d+\]|valid)$} [$bterm getName]]} {
            continue
        }
        set pad_pin [[port_pad $block [$bterm getName]] findITerm c2p]
        set data_net [$pad_pin getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $hold_delay_master] out_hold_delay_$count]
        set delay_net [odb::dbNet_create $block out_hold_delay_${count}_data]
        $pad_pin disconnect
        [$delay findITerm A] connect $data_net
        [$delay findITerm X] connect $delay_net
        $pad_pin connect $delay_net
        lassign [$pad_pin getAvgXY] found x y
        place_at $delay [list [expr {[$core xMax] - 12 * $dbu}] $y]
        incr count
    }
    puts "output bus: $count hold delay cells"
}
global_connect

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
utl::teeFileAppendBegin $report_file
puts "after repair"
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_latency -clocks pclk
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

save_stage 4_cts.odb
report_usage "stage" $session_start
