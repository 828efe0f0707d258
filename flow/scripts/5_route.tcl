# ----------------------------------------------------------------------
# 5_route.tcl
# Global route, antennas, fill cells and detailed route
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

# Run time and peak memory of the session so far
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
# Macro inputs
# ----------------------------------------------------------------------

# The tightest slew limit in a macro's slow view
proc macro_slew_limit {master} {
    set files [env_or SLOW_LIB_FILES ""]
    if {$files eq ""} {
        set files [list [runtime_view $::kit_dir/lib/${master}_slow_1p08V_125C.lib]]
    }
    foreach file $files {
        if {![string match ${master}_slow_* [file tail $file]]} {
            continue
        }
        set input [open $file]
        set text [read $input]
        close $input
        set limit 1e30
        foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)} $text] {
            set limit [expr {min($limit, $value)}]
        }
        return $limit
    }
    error "no slow view of $master"
}

# Signal inputs of every instance of a macro that are not held constant
# in the mode
proc macro_input_pins {master} {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {$cells eq ""} {
        return {}
    }
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# A net whose slew at a macro input is over the given share of the limit
# gets a buffer of its own beside the macro, driving the macro pins alone
proc buffer_macro_inputs {share buffer_master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach master $::sram_masters {
        set target [expr {$share * [macro_slew_limit $master]}]
        set by_net {}
        foreach pin [macro_input_pins $master] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $target} {
                dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        dict for {net_name pins} $by_net {
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set location [list [expr {$x / double([llength $pins]) / $dbu}] [expr {$y / double([llength $pins]) / $dbu}]]
            insert_buffer -buffer_cell $buffer_master -load_pins $pins -location $location \
                -buffer_name macro_input -net_name macro_input_net
            incr count
        }
    }
    return $count
}

# Macro inputs over the given share of their slew limit, and the worst
proc macro_slew_report {share} {
    set count 0
    set worst 0.0
    foreach master $::sram_masters {
        set limit [macro_slew_limit $master]
        foreach pin [macro_input_pins $master] {
            set slew [get_property $pin slew_max]
            if {$slew eq ""} {
                continue
            }
            set worst [expr {max($worst, $slew / $limit)}]
            if {$slew > $share * $limit} {
                incr count
            }
        }
    }
    puts [format "macro inputs over %d%% of their slew limit %d, worst at %.0f%%" \
              [expr {round($share * 100)}] $count [expr {$worst * 100}]]
}

set session_start [clock seconds]

# ----------------------------------------------------------------------
# Database and corners
# ----------------------------------------------------------------------

# Hold is reported at the fast corner, so a stage run on its own loads
# both corners before the database.
if {[[ord::get_db] getChip] eq "NULL"} {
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
    read_db $::results_dir/4_cts.odb
}

set ::clock_tree_built 1
read_constraints

set report_file $::reports_dir/5_route.rpt
file delete $report_file

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set bottom_layer [env_or MIN_ROUTING_LAYER Metal2]
set top_layer    [env_or MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Metal2 carries the cells' pin access and is the slowest layer for the
# detailed router, so global route leaves most of its tracks free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set step_start [clock seconds]
pin_access
report_usage "pin access" $step_start

# Without -allow_congestion the router stops here on any overflow, so
# detailed routing only ever starts from clean guides.
set step_start [clock seconds]
utl::teeFileAppendBegin $report_file
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $::reports_dir/5_route_congestion.rpt \
    -verbose
utl::teeFileEnd
report_usage "global route" $step_start

# ----------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------

set step_start [clock seconds]
estimate_parasitics -global_routing

utl::teeFileAppendBegin $report_file
puts "timing at global route, estimated parasitics"
foreach corner [sta::scenes] {
    foreach delay {max min} {
        puts "corner $corner, $delay paths"
        report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 3
    }
}
report_worst_slack -max -digits 3
report_tns         -max -digits 3
report_worst_slack -min -digits 3
report_tns         -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
report_usage "timing report" $step_start

# ----------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------

# Run 13 repaired slew and capacitance only on the extracted routed
# database, where a net that repair changes loses its wire load, and its
# new repeaters drove up to 461 fF once routed. Repair therefore runs
# here on the guides, and each pass routes the changed nets again.
#
# With both corners loaded, out_clk's latency mixes them and the output
# bus shows misses that no single corner has. Sign-off times the bus one
# corner at a time, so repair leaves it and its delay cells alone.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_false_path -to [get_ports {out_valid out_data[*]}]
set_dont_touch [get_cells out_hold_delay_*]

# The guides run shorter than the routed wire, so slew and capacitance
# are repaired to 80% of their limits.
set step_start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_usage "design repair" $step_start

# repair_design above left SRAM inputs at up to 129% of their 0.595 ns
# slew limit on the guides. Each macro input net over 70% of the limit
# gets a buffer of its own beside the macro. The guides under-read some
# of these nets (bank 2's write data read under 70% here and 0.650 ns
# once routed), so the ECO checks them again on the extracted layout.
set macro_slew_share 0.70
set step_start [clock seconds]
utl::teeFileAppendBegin $report_file
macro_slew_report $macro_slew_share
utl::teeFileEnd
global_route -start_incremental
set macro_buffers [buffer_macro_inputs $macro_slew_share sg13g2_buf_4]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::teeFileAppendBegin $report_file
puts "macro input buffers $macro_buffers"
macro_slew_report $macro_slew_share
utl::teeFileEnd
report_usage "macro inputs" $step_start

set step_start [clock seconds]
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0.1] -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_usage "setup repair" $step_start

# A held cell is skipped by global_connect as well, which left the delay
# cells' supply pins unconnected in run 15.
unset_dont_touch [get_cells out_hold_delay_*]

utl::teeFileAppendBegin $report_file
puts "timing after repair at global route, output bus left out"
report_worst_slack -max -digits 3
report_tns         -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
macro_slew_report $macro_slew_share
utl::teeFileEnd

# ----------------------------------------------------------------------
# Diodes at macro and pad pins
# ----------------------------------------------------------------------

# check_antennas sees neither the wire inside an SRAM or a pad nor the
# gates behind its pins, and an SRAM's own wire takes up to 41% of the
# antenna limit. Each signal input of a macro or pad therefore gets an
# sg13g2_antennanp in the nearest free row, and so does each cell input
# that a macro or pad drives.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_reach  [expr {22 * $dbu}]

proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master pin_diode_$::diode_count]
    [$inst findITerm A] connect $net
    set x [expr {max([$::core xMin], min([$::core xMax] - 2 * $::dbu, $x))}]
    set y [expr {max([$::core yMin], min([$::core yMax] - 4 * $::dbu, $y))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr ::diode_count
}

set step_start [clock seconds]
global_route -start_incremental
set diode_count 0
set macro_inputs 0
set driven_inputs 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "BLOCK" && ![string match PAD* $type]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set direction [$iterm getIoType]
        if {$direction ni {INPUT OUTPUT}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "no pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }

        # A macro pin's diode sits just outside the halo on the pin's edge
        if {$direction eq "INPUT"} {
            if {$type eq "BLOCK"} {
                if {$y < ([$box yMin] + [$box yMax]) / 2} {
                    set y [expr {[$box yMin] - $diode_reach}]
                } else {
                    set y [expr {[$box yMax] + $diode_reach}]
                }
            }
            add_diode $net $x $y
            incr macro_inputs
            continue
        }

        # Each cell input on a net that the macro or pad drives
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[$sink getIoType] ne "INPUT" || [[$sink_inst getMaster] getType] ne "CORE"} {
                continue
            }
            if {[[$sink_inst getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            lassign [$sink_inst getLocation] sink_x sink_y
            add_diode $net $sink_x $sink_y
            incr driven_inputs
        }
    }
}
global_connect
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::teeFileAppendBegin $report_file
puts "pin diodes $diode_count: macro and pad inputs $macro_inputs, inputs that macros and pads drive $driven_inputs"
utl::teeFileEnd
report_usage "pin diodes" $step_start

# ----------------------------------------------------------------------
# Antenna repair at global route
# ----------------------------------------------------------------------

# The detailed wiring runs longer than the guides, and a ratio margin of
# 10% left 47 nets over the limit after detailed route. A margin of 30%
# repairs most of those here, where a diode costs no rerouting.
set step_start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
utl::teeFileAppendBegin $report_file
set antenna_nets [check_antennas -report_file $::reports_dir/5_route_antennas_global.rpt]
puts "antenna violations at global route $antenna_nets"
utl::teeFileEnd
report_usage "antenna repair" $step_start

# ----------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------

# Plain fill only. The kit's decap cells break M1.b beside some cells.
set fill_masters {sg13g2_fill_2 sg13g2_fill_1}

set step_start [clock seconds]
filler_placement $fill_masters
global_connect
check_placement
report_usage "fill cells" $step_start

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set drc_report $::reports_dir/5_route_drc.rpt

proc route_detail {drc_report} {
    file delete $drc_report
    detailed_route \
        -output_drc           $drc_report \
        -output_maze          $::results_dir/5_route_maze.log \
        -drc_report_iter_step 5 \
        -save_guide_updates \
        -verbose 1
    if {![file exists $drc_report]} {
        error "detailed route wrote no violation report"
    }
    set input [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
    return $count
}

set step_start [clock seconds]
set violations [route_detail $drc_report]
set antenna_nets [check_antennas -report_file $::reports_dir/5_route_antennas.rpt]
puts "detailed route violations $violations, antenna violations $antenna_nets"
report_usage "detailed route" $step_start

# ----------------------------------------------------------------------
# Antenna repair after detailed route
# ----------------------------------------------------------------------

# The fill cells leave no room for a diode, so each round takes them
# out, adds the diodes, fills again and reroutes.
set round 0
while {$antenna_nets > 0 && $round < 3} {
    incr round
    set step_start [clock seconds]
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_masters
    global_connect
    check_placement
    set violations [route_detail $drc_report]
    set antenna_nets [check_antennas -report_file $::reports_dir/5_route_antennas.rpt]
    puts "antenna round $round: detailed route violations $violations, antenna violations $antenna_nets"
    report_usage "antenna round $round" $step_start
}

# ----------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------

utl::teeFileAppendBegin $report_file
puts "detailed route violations $violations"
puts "antenna violations after detailed route $antenna_nets"
report_design_area
utl::teeFileEnd

save_stage 5_route.odb
report_usage "route stage" $session_start

if {$violations > 0} {
    error "detailed route left $violations violations, see $drc_report"
}
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules, see $::reports_dir/5_route_antennas.rpt"
}
