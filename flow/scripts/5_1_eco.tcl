# ----------------------------------------------------------------------
# 5_1_eco.tcl
# Setup and hold repair on the routed database
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_electrical.tcl

set script_file [file normalize [info script]]
set role        [env_or ECO_ROLE edit]
set rcx_rules   $::kit_dir/rcx_patterns.rules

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
    puts [format "%-24s %6d s   peak memory %5.2f GB" $step \
              [expr {[clock seconds] - $start}] [expr {$peak_kb / 1048576.0}]]
}

# ----------------------------------------------------------------------
# Electrical margins
# ----------------------------------------------------------------------

# Bank 2's A_DIN reached 0.618 ns at sign-off in run 18 against the SRAM's
# 0.595 ns, where this stage's extraction read 0.562 ns. A macro input
# over 85% of its limit on the extracted layout gets a buffer beside the
# macro.
set macro_slew_share   0.85
set macro_buffer       sg13g2_buf_4
set repair_slew_margin 20
set repair_cap_margin  25
set filler_reach       10.0

# Sign-off's slow corner read 12% more load than this stage's extraction
# on run 18 (369 fF for 330 fF on the same net), so a driver is mended
# once its extracted slew or load passes 85% of the limit.
set electrical_share   0.85
set split_buffer       sg13g2_buf_4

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

# Nets that repair splits have no extracted wire, and run 18's repeaters
# then drove up to 384 fF once routed. Design repair therefore reads
# placement estimates for every net, with margins for the routed wire.
proc design_repair {} {
    estimate_parasitics -placement
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
}

# Fill cells within reach of the given pins, taken out to make room for
# delay cells
proc remove_fillers_near {pin_names reach_um} {
    set points {}
    foreach name $pin_names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend points [list $x $y]
    }
    return [remove_fillers_around $points $reach_um]
}

# Fill cells within reach of the given points, in database units
proc remove_fillers_around {points reach_um} {
    set block [ord::get_db_block]
    set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach point $points {
        lassign $point x y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# ----------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------

# Sign-off times each corner on the nominal extraction with the
# capacitance unit set to 1.12 pF at the slow corner and 0.88 pF at the
# fast one. Read at 1 pF, run 25's ECO saw +0.616 ns of setup where
# sign-off found -0.085 ns on long nets driven by small repeaters, and
# hold at the fast corner read kinder than sign-off's. Each corner
# therefore reads a copy with sign-off's unit. The typical corner, which
# sign-off times too, reads the nominal extraction.
set capacitance_units {slow 1.12 typ 1 fast 0.88}

proc corner_spef {spef corner} {
    return [file rootname $spef]_$corner.spef
}

proc write_corner_spefs {spef} {
    set input [open $spef]
    set text [read $input]
    close $input
    dict for {corner unit} $::capacitance_units {
        set scaled $text
        if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $unit PF" scaled]} {
            error "no capacitance unit line of 1 PF in $spef"
        }
        set output [open [corner_spef $spef $corner] w]
        puts -nonewline $output $scaled
        close $output
    }
}

# ----------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own that saves nothing but the SPEF.
if {$role eq "extract"} {
    read_slow_liberty
    read_db $::env(ECO_DB)
    set_via_resistance
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(ECO_SPEF)
    write_corner_spefs $::env(ECO_SPEF)
    exit
}

# ----------------------------------------------------------------------
# Timing session, one corner and one mode
# ----------------------------------------------------------------------

# A forwarded clock's latency mixes the corners when several are loaded,
# and out_clk is one. Each corner is therefore judged in a session that
# loads its own views alone, with the mode given by SIGNOFF_MODE.
if {$role eq "timing"} {
    set corner $::env(ECO_CORNER)
    if {$corner eq "slow"} {
        set lib_files [env_or SLOW_LIB_FILES ""]
        if {$lib_files eq ""} {
            lappend lib_files $::kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
            lappend lib_files $::kit_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
            foreach master $::sram_masters {
                lappend lib_files [runtime_view $::kit_dir/lib/${master}_slow_1p08V_125C.lib]
            }
        }
    } elseif {$corner eq "typ"} {
        set lib_files [env_or TYP_LIB_FILES ""]
        if {$lib_files eq ""} {
            lappend lib_files $::kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
            lappend lib_files $::kit_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
            foreach master $::sram_masters {
                lappend lib_files [runtime_view $::kit_dir/lib/${master}_typ_1p20V_25C.lib]
            }
        }
    } else {
        set lib_files [env_or FAST_LIB_FILES ""]
        if {$lib_files eq ""} {
            lappend lib_files $::kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
            lappend lib_files $::kit_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
            foreach master $::sram_masters {
                lappend lib_files [runtime_view $::kit_dir/lib/${master}_fast_1p32V_m55C.lib]
            }
        }
    }
    foreach lib $lib_files {
        read_liberty $lib
    }
    read_db $::env(ECO_DB)

    set ::clock_tree_built 1
    read_constraints
    if {$::env(ECO_SPEF) ne ""} {
        read_spef [corner_spef $::env(ECO_SPEF) $corner]
    } else {
        estimate_parasitics -placement
    }

    set margin [expr {double($::env(ECO_HOLD_MARGIN))}]
    set output [open $::env(ECO_RESULT) w]

    # Figures of the corner and mode
    puts $output [format "summary %.4f %.4f %.4f %.4f" \
                      [expr {[sta::worst_slack_cmd max] * 1e9}] \
                      [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
                      [expr {[sta::worst_slack_cmd min] * 1e9}] \
                      [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

    # Hold endpoints under the margin. A delay goes on the register's
    # own pin, which is the endpoint, or on the first load after the
    # launching register where the endpoint is an output port. Either
    # way it is placed at the register.
    set paths [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set points [get_property $path points]
        set end_pin [get_property [lindex $points end] pin]
        set load_pin $end_pin
        set near_pin $end_pin
        if {[$end_pin is_top_level_port] && [llength $points] > 2} {
            set load_pin [get_property [lindex $points 1] pin]
            set near_pin [get_property [lindex $points 0] pin]
        }
        puts $output [format "hold %s %.4f %s %s" [get_full_name $end_pin] \
                          [get_property $path slack] [get_full_name $load_pin] [get_full_name $near_pin]]
    }

    # Pins over their slew or capacitance limit. The output pads' outside
    # pins drive the board and are held to the board's limits by sign-off,
    # so they are left out. Fanout is left to the earlier stages, since
    # sign-off counts it without the antenna diodes.
    sta::with_output_to_variable checks {
        report_check_types -max_slew -max_capacitance -violators -digits 4
    }
    set kind ""
    foreach line [split $checks \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            continue
        }
        if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> name limit value]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin lib_pin_name] eq "pad"} {
            continue
        }
        puts $output [format "electrical %s %s %s %s" $kind $name $value $limit]
    }

    # Drivers near their limits, mended on the extracted layout
    foreach entry [pins_near_limits $::electrical_share] {
        puts $output [format "near %s %s %s %s" {*}$entry]
    }

    # Macro inputs near their slew limit, since sign-off holds them to
    # the SRAM's own limit on its own extraction
    foreach master $::sram_masters {
        set limit [macro_slew_limit $master]
        foreach pin [macro_input_pins $master] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $macro_slew_share * $limit} {
                puts $output [format "electrical macro_slew %s %.4f %.4f" [get_full_name $pin] $slew $limit]
            }
        }
    }

    # Slack through each pin that another session asked about
    if {[env_or ECO_PINS ""] ne "" && [file exists $::env(ECO_PINS)]} {
        set input [open $::env(ECO_PINS)]
        set pin_names [read $input]
        close $input
        foreach name $pin_names {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            puts $output [format "pin %s %.4f %.4f" $name \
                              [get_property $pin slack_min] [get_property $pin slack_max]]
        }
    }
    close $output
    exit
}

# ----------------------------------------------------------------------
# ECO session
# ----------------------------------------------------------------------

set session_start [clock seconds]

set input_db    [env_or ECO_INPUT  $::results_dir/5_route.odb]
set output_db   [env_or ECO_OUTPUT $::results_dir/5_1_eco.odb]
set output_name [file rootname [file tail $output_db]]
set work_dir    $::results_dir/$output_name
set report_file $::reports_dir/$output_name.rpt
file mkdir $work_dir
file delete $report_file

# The Makefile runs two sessions, and only the last fails the stage on a
# timing miss. That session may take further rounds for what its first
# leaves, and these make room by taking out the fill cells near each pin
# alone, since a second remove_fillers in one session stalled for over
# half an hour.
set final_session [env_or ECO_FINAL 1]

# On run 18's last database, sign-off read hold up to 0.074 ns worse than
# this stage's own extraction (SCE pins of the SPI flops at the slow
# corner in shift mode, 0.066 ns at the fast corner, 0.060 ns at the 99th
# percentile of 27,700 endpoints). Endpoints are mended up to 0.08 ns.
# Chains are chosen for 0.05 ns more hold than the margin, since on the
# tree database they delayed up to 0.04 ns less than the table below.
set hold_margin  0.08
set chain_margin 0.05
set setup_margin 0.20
set max_rounds   [env_or ECO_ROUNDS [expr {$final_session ? 3 : 1}]]
set modes        {func mbist shift}
set corners      {slow typ fast}
set jobs         [env_or NUM_CORES 4]

read_slow_liberty
read_db $input_db
set block [ord::get_db_block]

# The session repairs in the flow's own mode, which times the functional
# and test paths together at the slow corner.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_constraints

# The tree stage's database has no wiring. An ECO tried there is judged
# with placement parasitics and leaves routing to the route stage.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "ECO on $input_db, routed $routed"

# ----------------------------------------------------------------------
# Timing of all corners and modes
# ----------------------------------------------------------------------

# Each corner and mode runs as a child session of this script, at most
# $jobs at a time. The database is written first, because the children
# read the layout from a file.
proc time_all {tag db_file pins_file} {
    global script_file work_dir routed hold_margin modes corners jobs
    global spef_of
    set spef ""
    if {$routed && [info exists spef_of($db_file)]} {
        set spef $spef_of($db_file)
    } elseif {$routed} {
        set spef $work_dir/$tag.spef
        set ::env(ECO_ROLE) extract
        set ::env(ECO_DB)   $db_file
        set ::env(ECO_SPEF) $spef
        exec openroad -exit -no_init -threads $jobs $script_file >& $work_dir/${tag}_extract.log
        set spef_of($db_file) $spef
    }

    set runs {}
    foreach corner $corners {
        foreach mode $modes {
            lappend runs $corner $mode
        }
    }

    set pending {}
    set results {}
    foreach {corner mode} $runs {
        set result $work_dir/${tag}_${mode}_$corner.txt
        file delete $result
        set ::env(ECO_ROLE)        timing
        set ::env(ECO_DB)          $db_file
        set ::env(ECO_SPEF)        $spef
        set ::env(ECO_CORNER)      $corner
        set ::env(ECO_HOLD_MARGIN) $hold_margin
        set ::env(ECO_RESULT)      $result
        set ::env(ECO_PINS)        $pins_file
        set ::env(SIGNOFF_MODE)    $mode
        set log $work_dir/${tag}_${mode}_$corner.log
        lappend pending [open [list | sh -c "openroad -exit -no_init -threads 1 $script_file > $log 2>&1"] r]
        lappend results $corner $mode $result
        if {[llength $pending] >= $jobs} {
            close [lindex $pending 0]
            set pending [lrange $pending 1 end]
        }
    }
    foreach channel $pending {
        close $channel
    }
    unset ::env(ECO_ROLE) ::env(SIGNOFF_MODE)

    set table {}
    foreach {corner mode result} $results {
        if {![file exists $result]} {
            error "timing of $mode at $corner wrote no result, see $work_dir/${tag}_${mode}_$corner.log"
        }
        set input [open $result]
        set lines [split [string trim [read $input]] \n]
        close $input
        if {[lindex $lines 0 0] ne "summary"} {
            error "timing of $mode at $corner has no summary"
        }
        dict set table $corner $mode $lines
    }
    return $table
}

proc summary_lines {table label} {
    set rows {}
    lappend rows [format "%-8s %-6s %-6s %10s %10s %10s %10s %6s %6s %6s" \
                      $label mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" misses slew cap]
    dict for {corner by_mode} $table {
        dict for {mode lines} $by_mode {
            set misses 0
            set over {slew 0 capacitance 0}
            foreach line $lines {
                if {[lindex $line 0] eq "hold" && [lindex $line 2] < 0} {
                    incr misses
                }
                if {[lindex $line 0] eq "electrical"} {
                    dict incr over [lindex $line 1]
                }
            }
            lassign [lrange [lindex $lines 0] 1 end] setup_wns setup_tns hold_wns hold_tns
            lappend rows [format "%-8s %-6s %-6s %10.3f %10.3f %10.3f %10.3f %6d %6d %6d" \
                              $label $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $misses \
                              [dict get $over slew] [dict get $over capacitance]]
        }
    }
    return $rows
}

# ----------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------

# Delays of the kit's delay cells from its Liberty tables, at 0.1 ns of
# input slew. Hold counts the lightest load and setup the heaviest, so
# a chain errs towards too much hold and too little setup room.
set cell_delay {
    sg13g2_dlygate4sd1_1 {slow {0.222 0.394} typ {0.149 0.257} fast {0.103 0.174}}
    sg13g2_dlygate4sd2_1 {slow {0.301 0.476} typ {0.204 0.322} fast {0.144 0.215}}
    sg13g2_dlygate4sd3_1 {slow {0.584 0.780} typ {0.386 0.512} fast {0.273 0.352}}
}

set chains {
    {sg13g2_dlygate4sd1_1}
    {sg13g2_dlygate4sd2_1}
    {sg13g2_dlygate4sd3_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
}

proc chain_delay {chain corner bound} {
    global cell_delay
    set index [expr {$bound eq "min" ? 0 : 1}]
    set total 0.0
    foreach master $chain {
        set total [expr {$total + [lindex [dict get $cell_delay $master $corner] $index]}]
    }
    return $total
}

# ----------------------------------------------------------------------
# Net layout
# ----------------------------------------------------------------------

# Pins of each signal net with their cell, master and place. A net whose
# entry differs after the edits has lost its wiring's fit and is rerouted.
proc net_layout {block} {
    set layout {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] \
                              [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set layout [$net getName] [lsort $pins]
    }
    return $layout
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set bottom_layer [env_or MIN_ROUTING_LAYER Metal2]
set top_layer    [env_or MAX_ROUTING_LAYER Metal5]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Same adjustments as the route stage, so that the incremental global
# route keeps to the guides that the detailed router followed.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set fill_masters {sg13g2_fill_2 sg13g2_fill_1}
set drc_report   $::reports_dir/${output_name}_drc.rpt

proc route_detail {drc_report} {
    global work_dir
    file delete $drc_report
    detailed_route \
        -output_drc           $drc_report \
        -output_maze          $work_dir/maze.log \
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

# ----------------------------------------------------------------------
# Timing before the ECO
# ----------------------------------------------------------------------

set step_start [clock seconds]
set timing_before [time_all before $input_db ""]
set report_lines [summary_lines $timing_before before]
report_usage "timing before" $step_start

set violations   0
set antenna_nets 0
set inserted     {}
set skipped      {}
set setup_added  {}
set setup_sized  {}
set mend_resized  {}
set mend_buffered {}
set current_db   $input_db
set timing_now   $timing_before

# Setup repair reads the extracted SPEF, and a net that it changes is
# then estimated without wire. A tighter slew limit therefore makes it
# size up every weak driver of a long net from the extracted load, and
# the margin covers the nets whose wire it no longer sees.
set repair_slew         1.5
set repair_setup_margin 0.30

for {set round 1} {$round <= $max_rounds} {incr round} {

    # Hold needs by load pin and corner
    set needs {}
    set near {}
    dict for {corner by_mode} $timing_now {
        dict for {mode lines} $by_mode {
            foreach line $lines {
                if {[lindex $line 0] ne "hold"} {
                    continue
                }
                lassign $line - end_pin slack load_pin near_pin

                # A further round costs a full pass of the detailed router,
                # so it mends only what the last edits left under half the
                # margin.
                if {$round > 1 && $slack >= $hold_margin / 2} {
                    continue
                }
                dict set near $load_pin $near_pin
                set need [expr {$hold_margin + $chain_margin - $slack}]
                if {![dict exists $needs $load_pin $corner] || [dict get $needs $load_pin $corner] < $need} {
                    dict set needs $load_pin $corner $need
                }
            }
        }
    }

    # Setup misses by corner and mode
    set setup_misses {}
    dict for {corner by_mode} $timing_now {
        dict for {mode lines} $by_mode {
            if {[lindex $lines 0 1] < 0} {
                lappend setup_misses "$mode $corner"
            }
        }
    }
    set repair_now [expr {[llength $setup_misses] > 0}]

    # Pins over their slew or capacitance limit, or macro inputs near theirs
    set electrical_pins {}
    dict for {corner by_mode} $timing_now {
        dict for {mode lines} $by_mode {
            foreach line $lines {
                if {[lindex $line 0] eq "electrical"} {
                    dict set electrical_pins [lindex $line 2] [lindex $line 1]
                }
            }
        }
    }

    # Design repair reads placement estimates, so a further round sees the
    # same nets as the first and only repeats it. On run 18's routed
    # database the last session started one for two drivers at 306 and
    # 330 fF that the first round had left.
    set electrical_now [expr {$round == 1 && [dict size $electrical_pins] > 0}]

    # Drivers near their limits on the extracted layout, worst value of
    # each pin over the corners and modes. These are mended in every
    # round, since each round extracts its own edits afresh.
    set near_limit {}
    dict for {corner by_mode} $timing_now {
        dict for {mode lines} $by_mode {
            foreach line $lines {
                if {[lindex $line 0] ne "near"} {
                    continue
                }
                lassign $line - kind name value limit
                if {![dict exists $near_limit $name] || [lindex [dict get $near_limit $name] 1] < $value} {
                    dict set near_limit $name [list $kind $value $limit]
                }
            }
        }
    }
    set mend_now [expr {[dict size $near_limit] > 0}]

    if {[dict size $needs] == 0 && !$repair_now && !$electrical_now && !$mend_now} {
        break
    }
    puts "round $round: [dict size $needs] hold pins, setup misses in [llength $setup_misses] runs,\
          [dict size $electrical_pins] pins over electrical limits, [dict size $near_limit] near them"

    # Setup room through each load pin, in every corner and mode. Where
    # setup is repaired below, the slow corner's room is read afresh
    # after the repair.
    set room {}
    if {[dict size $needs] > 0} {
        set step_start [clock seconds]
        set pins_file $work_dir/round${round}_pins.txt
        set output [open $pins_file w]
        puts $output [dict keys $needs]
        close $output
        set timing_pins [time_all round$round $current_db $pins_file]
        dict for {corner by_mode} $timing_pins {
            if {$corner eq "slow" && $repair_now} {
                continue
            }
            dict for {mode lines} $by_mode {
                foreach line $lines {
                    if {[lindex $line 0] ne "pin"} {
                        continue
                    }
                    lassign $line - name slack_min slack_max
                    if {![dict exists $room $name] || [dict get $room $name] > $slack_max} {
                        dict set room $name $slack_max
                    }
                }
            }
        }
        report_usage "pin slack round $round" $step_start
    }

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    # In a round after the first, the detailed router's callbacks see
    # every fill cell that remove_fillers deletes, which took over five
    # minutes on the full layout. A round that only adds delay cells
    # takes out the fill cells around its pins alone.
    set step_start [clock seconds]
    set all_fill_removed 0
    if {$routed} {
        if {$round == 1 || $repair_now || $electrical_now} {
            remove_fillers
            set all_fill_removed 1
        } else {
            set near_pins [near_limit_net_pins [dict keys $near_limit]]
            dict for {load_pin by_corner} $needs {
                lappend near_pins [dict get $near $load_pin]
            }
            puts "round $round: [remove_fillers_near $near_pins $filler_reach] fill cells taken out"
        }
        global_route -start_incremental
    }

    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set layout_before [net_layout $block]

    # Clock nets and the nets at the pads stay as they are. Registers,
    # latches and clock gates keep their size, since a new master would
    # move a clock pin. They are barred as masters, not held, because
    # a held cell refuses a buffer on its data pins (RSZ-3006).
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            lappend held_nets [sta::find_net [$net getName]]
        }
    }
    set clocked_masters [get_lib_cells {*/sg13g2_*df* */sg13g2_*lgcp* */sg13g2_dlh* */sg13g2_dll*}]

    # ------------------------------------------------------------------
    # Slew and capacitance
    # ------------------------------------------------------------------

    if {$electrical_now || $mend_now} {
        set step_start [clock seconds]
        if {$routed} {
            read_spef [corner_spef $spef_of($current_db) slow]
        } else {
            estimate_parasitics -placement
        }
        set_dont_touch $held_nets
        set_dont_use $clocked_masters

        # Drivers near their limits
        set near_list {}
        dict for {name entry} $near_limit {
            lassign $entry kind value limit
            lappend near_list [list $kind $name $value $limit]
        }
        lassign [mend_electrical $near_list $electrical_share $held_nets $clocked_masters $split_buffer] \
            resized buffered left
        lappend mend_resized {*}$resized
        lappend mend_buffered {*}$buffered
        foreach entry $left {
            puts "round $round: not mended, $entry"
        }
        puts "round $round: [llength $resized] drivers sized up, [llength $buffered] loads split"

        if {$electrical_now} {
            set macro_buffers [buffer_macro_inputs $macro_slew_share $macro_buffer]
            design_repair
            puts "round $round: $macro_buffers macro input buffers"
        }
        unset_dont_touch $held_nets
        unset_dont_use $clocked_masters
        report_usage "design repair round $round" $step_start
    }

    # ------------------------------------------------------------------
    # Setup repair
    # ------------------------------------------------------------------

    if {$repair_now} {
        if {$routed} {
            read_spef [corner_spef $spef_of($current_db) slow]
        } else {
            estimate_parasitics -placement
        }
        report_worst_slack -max -digits 3

        set_dont_touch $held_nets
        set_dont_use $clocked_masters

        set_max_transition $repair_slew [current_design]
        repair_design
        repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
        report_worst_slack -max -digits 3

        dict for {load_pin by_corner} $needs {
            set pin [get_pins -quiet $load_pin]
            if {$pin eq ""} {
                continue
            }
            set slack_max [get_property $pin slack_max]
            if {![dict exists $room $load_pin] || [dict get $room $load_pin] > $slack_max} {
                dict set room $load_pin $slack_max
            }
        }

        # Repeaters of the setup repair
        design_repair
        unset_dont_touch $held_nets
        unset_dont_use $clocked_masters

        foreach inst [$block getInsts] {
            set name   [$inst getName]
            set master [[$inst getMaster] getName]
            if {![dict exists $masters_before $name]} {
                lappend setup_added [list $name $master]
            } elseif {[dict get $masters_before $name] ne $master} {
                lappend setup_sized [list $name [dict get $masters_before $name] $master]
            }
        }
        puts "round $round: setup repair added [llength $setup_added] cells, resized [llength $setup_sized]"
        report_usage "setup repair round $round" $step_start
    }

    # ------------------------------------------------------------------
    # Hold delay cells
    # ------------------------------------------------------------------

    set step_start [clock seconds]
    set new_cells {}
    dict for {load_pin by_corner} $needs {
        set target [get_pins -quiet $load_pin]
        if {$target eq ""} {
            lappend skipped "$load_pin not an instance pin"
            continue
        }
        set iterm [sta::sta_to_db_pin $target]
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            lappend skipped "$load_pin on clock net [$net getName]"
            continue
        }
        set setup_room 0.0
        if {[dict exists $room $load_pin]} {
            set setup_room [expr {[dict get $room $load_pin] - $setup_margin}]
        }
        set chosen {}
        foreach chain $chains {
            set fits 1
            dict for {corner need} $by_corner {
                if {[chain_delay $chain $corner min] < $need} {
                    set fits 0
                }
            }
            if {$fits && [chain_delay $chain slow max] <= $setup_room} {
                set chosen $chain
                break
            }
        }
        if {$chosen eq ""} {
            lappend skipped [format "%s needs %s, setup room %.3f ns" $load_pin $by_corner $setup_room]
            continue
        }

        # The chain is built from the load outwards, each cell going in
        # front of the last, and all are placed at the register.
        set location [[sta::sta_to_db_pin [get_pins [dict get $near $load_pin]]] getAvgXY]
        set x [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
        set y [expr {[lindex $location 2] / double([$block getDbUnitsPerMicron])}]
        foreach master $chosen {
            insert_buffer -buffer_cell $master -load_pins $target -location [list $x $y] \
                -buffer_name eco_hold_ -net_name eco_hold_net_

            # insert_buffer appends a serial number to both names. The
            # cell keeps it, since the detailed router of a later round
            # still knows a renamed cell by its first name (DRT-0297).
            set cell [[driver_of [[sta::sta_to_db_pin $target] getNet]] getInst]
            set name [$cell getName]
            lappend new_cells $cell
            lappend inserted [list $name $master $load_pin]
            set target [get_pins $name/A]
        }
    }
    puts "round $round: [llength $new_cells] delay cells, [llength $skipped] pins left"
    report_usage "edits round $round" $step_start

    # Cells that the repairs added or resized
    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend movable $inst
        }
    }

    if {[llength $movable] == 0} {
        if {$routed} {
            global_route -end_incremental
            filler_placement $fill_masters
            global_connect
        }
        break
    }

    # A split buffer can stand away from every pin that the round knew
    # before its edits, so a round that kept the fill also clears it
    # around each new and resized cell.
    if {$routed && !$all_fill_removed} {
        set points {}
        foreach inst $movable {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        puts "round $round: [remove_fillers_around $points $filler_reach] fill cells taken out around the edits"
    }

    # ------------------------------------------------------------------
    # Legalisation with the rest of the layout held
    # ------------------------------------------------------------------

    # Only new and resized cells may move. Every other instance is locked
    # for the placer and gets its own status back afterwards.
    set movable_names {}
    foreach inst $movable {
        dict set movable_names [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable_names [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED}} {
            lappend held [$inst getName]
            $inst setPlacementStatus LOCKED
        }
    }
    # A delay cell for a macro pin starts inside the macro's 20 um halo,
    # beyond the fill that a later round clears. Run 26 stopped there
    # with DPL-0036, so a failed legalisation clears wider and tries again.
    set reaches [expr {$all_fill_removed ? {} : {40.0 all}}]
    while {[catch {detailed_placement} message]} {
        if {[llength $reaches] == 0} {
            error "detailed placement: $message"
        }
        set reach [lindex $reaches 0]
        set reaches [lrange $reaches 1 end]
        if {$reach eq "all"} {
            remove_fillers
            puts "round $round: all fill cells taken out, legalising again"
        } else {
            puts "round $round: [remove_fillers_around $points $reach] fill cells within $reach um taken out, legalising again"
        }
    }

    # Held by name, since a retry may have taken out held fill cells
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    if {!$routed} {
        global_connect
        set current_db $work_dir/round${round}.odb
        write_db $current_db
        set timing_now [time_all after$round $current_db ""]
        continue
    }

    # ------------------------------------------------------------------
    # Incremental route
    # ------------------------------------------------------------------

    set step_start [clock seconds]
    set layout_after [net_layout $block]
    set touched 0
    set clock_touched {}
    dict for {name pins} $layout_after {
        if {[dict exists $layout_before $name] && [dict get $layout_before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_touched $name
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "round $round: $touched nets rerouted, clock nets among them [llength $clock_touched]"
    global_route -end_incremental

    filler_placement $fill_masters
    global_connect
    check_placement

    # A pin without an access point (DRT-1231) stopped the router on nets
    # that the ECO did not touch. Their wires are destroyed as well, and
    # the route runs again.
    set attempt 0
    while {1} {
        incr attempt
        if {![catch {route_detail $drc_report} violations]} {
            break
        }
        set message $violations
        if {$attempt > 2 || ![regexp {No access point for ([^ ]+)/([^ /]+) } $message -> inst_name pin_name]} {
            error "detailed route: $message"
        }
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        puts "no access point on $inst_name/$pin_name, rerouting net [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set antenna_nets [check_antennas -report_file $::reports_dir/${output_name}_antennas.rpt]
    puts "round $round: detailed route violations $violations, antenna violations $antenna_nets"
    report_usage "route round $round" $step_start

    # Rerouted nets can break the antenna rule again
    set antenna_round 0
    while {$antenna_nets > 0 && $antenna_round < 3} {
        incr antenna_round
        set step_start [clock seconds]
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        filler_placement $fill_masters
        global_connect
        check_placement
        set violations [route_detail $drc_report]
        set antenna_nets [check_antennas -report_file $::reports_dir/${output_name}_antennas.rpt]
        puts "antenna round $antenna_round: detailed route violations $violations, antenna violations $antenna_nets"
        report_usage "antenna round $antenna_round" $step_start
    }

    # The children time the database as written
    set current_db $work_dir/round${round}.odb
    write_db $current_db
    set step_start [clock seconds]
    set timing_now [time_all after$round $current_db ""]
    report_usage "timing round $round" $step_start
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db $output_db
puts "saved $output_db"

utl::teeFileAppendBegin $report_file
foreach line $report_lines {
    puts $line
}
foreach line [lrange [summary_lines $timing_now after] 1 end] {
    puts $line
}
set added_by_master {}
foreach entry $setup_added {
    dict incr added_by_master [lindex $entry 1]
}
puts "setup repair cells added [llength $setup_added]"
dict for {master count} $added_by_master {
    puts [format "  %-22s %5d" $master $count]
}
set sized_by_change {}
foreach entry $setup_sized {
    dict incr sized_by_change "[lindex $entry 1] to [lindex $entry 2]"
}
puts "setup repair cells resized [llength $setup_sized]"
dict for {change count} $sized_by_change {
    puts [format "  %-44s %5d" $change $count]
}
puts "delay cells inserted [llength $inserted]"
foreach entry $inserted {
    puts [format "  %-16s %-22s %s" {*}$entry]
}
puts "drivers sized up for their limits [llength $mend_resized]"
foreach entry $mend_resized {
    puts [format "  %-48s %-16s to %s" {*}$entry]
}
puts "drivers whose far loads were split off [llength $mend_buffered]"
foreach entry $mend_buffered {
    puts [format "  %-48s %3d of %3d loads" {*}$entry]
}
puts "pins left unrepaired [llength $skipped]"
foreach entry $skipped {
    puts "  $entry"
}
set electrical_left {}
dict for {corner by_mode} $timing_now {
    dict for {mode lines} $by_mode {
        foreach line $lines {
            if {[lindex $line 0] eq "electrical"} {
                dict set electrical_left "[lindex $line 1] [lindex $line 2]" [lrange $line 3 4]
            }
        }
    }
}
puts "pins over electrical limits or macro inputs over [expr {round($macro_slew_share * 100)}]% of theirs [dict size $electrical_left]"
dict for {pin values} $electrical_left {
    puts [format "  %-12s %s  %s (limit %s)" {*}$pin {*}$values]
}
set near_left {}
dict for {corner by_mode} $timing_now {
    dict for {mode lines} $by_mode {
        foreach line $lines {
            if {[lindex $line 0] eq "near"} {
                dict set near_left "[lindex $line 1] [lindex $line 2]" [lrange $line 3 4]
            }
        }
    }
}
puts "pins over [expr {round($electrical_share * 100)}]% of their slew or capacitance limit [dict size $near_left]"
dict for {pin values} $near_left {
    puts [format "  %-12s %s  %s (limit %s)" {*}$pin {*}$values]
}
if {$routed} {
    puts "detailed route violations $violations"
    puts "antenna violations $antenna_nets"
}
utl::teeFileEnd
report_usage "ECO stage" $session_start

# ----------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------

set hold_misses  {}
set setup_misses {}
set limit_misses {}
dict for {pin values} $electrical_left {
    if {[lindex $pin 0] in {slew capacitance}} {
        lappend limit_misses [lindex $pin 1]
    }
}
dict for {corner by_mode} $timing_now {
    dict for {mode lines} $by_mode {
        lassign [lrange [lindex $lines 0] 1 end] setup_wns setup_tns hold_wns hold_tns
        if {$hold_wns < 0} {
            lappend hold_misses "$mode $corner"
        }
        if {$setup_wns < 0} {
            lappend setup_misses "$mode $corner"
        }
    }
}
if {$violations > 0} {
    error "detailed route left $violations violations, see $drc_report"
}
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules, see $::reports_dir/${output_name}_antennas.rpt"
}
if {!$final_session} {
    puts "first session: hold misses in [llength $hold_misses] runs, setup misses in [llength $setup_misses] runs"
} elseif {[llength $hold_misses] > 0} {
    error "hold still misses in [join $hold_misses {, }], see $report_file"
}
if {$final_session && [llength $setup_misses] > 0} {
    error "setup still misses in [join $setup_misses {, }], see $report_file"
}
if {$final_session && [llength $limit_misses] > 0} {
    error "[llength $limit_misses] pins still over their slew or capacitance limit, see $report_file"
}
