# ----------------------------------------------------------------------
# 5_0_skew.tcl
# Clock region balance on the extracted routed layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set script_file [file normalize [info script]]
set role        [env_or SKEW_ROLE edit]
set rcx_rules   $::kit_dir/rcx_patterns.rules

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
# Clock regions
# ----------------------------------------------------------------------

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Sink clock pins of flops and macros, grouped by the region leg that
# feeds them
proc region_sinks {} {
    set groups [dict create]
    set pins [all_registers -edge_triggered -clock_pins]
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        for {set hop 0} {$hop < 12 && $iterm ne "NULL"} {incr hop} {
            set driver [clock_driver $iterm]
            if {$driver eq "NULL"} {
                break
            }
            if {[regexp {^clock_region_(\d+)_} [$driver getName] -> region]} {
                dict lappend groups $region $pin
                break
            }
            set iterm [clock_input $driver]
        }
    }
    return $groups
}

proc region_span {pins} {
    set earliest 1e9
    set latest   0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest   [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}

proc write_spans {groups file_name} {
    set output [open $file_name w]
    set earliest 1e9
    set latest   0.0
    foreach region [lsort -integer [dict keys $groups]] {
        lassign [region_span [dict get $groups $region]] low high
        puts $output [format "%4d %5d %7.3f %7.3f" $region [llength [dict get $groups $region]] $low $high]
        set earliest [expr {min($earliest, $low)}]
        set latest   [expr {max($latest, $high)}]
    }
    puts $output [format "all %.3f %.3f skew %.3f" $earliest $latest [expr {$latest - $earliest}]]
    close $output
    return [list $earliest $latest]
}

proc span_line {file_name} {
    set input [open $file_name]
    set lines [split [string trim [read $input]] \n]
    close $input
    return [lindex $lines end]
}

# ----------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own, which also writes each region's span.
if {$role eq "extract"} {
    read_slow_liberty
    read_db $::env(SKEW_DB)
    set_via_resistance
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(SKEW_SPEF)

    # Sign-off times the slow corner on the nominal extraction with its
    # capacitance unit raised to 1.12 pF. The same unit is written here,
    # or the legs read about 0.1 ns faster than sign-off reads them.
    set input [open $::env(SKEW_SPEF)]
    set text [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [env_or SKEW_CAP_SCALE 1.12] PF" text]} {
        error "no capacitance unit line in $::env(SKEW_SPEF)"
    }
    set output [open $::env(SKEW_SPEF) w]
    puts -nonewline $output $text
    close $output

    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_constraints
    read_spef $::env(SKEW_SPEF)
    write_spans [region_sinks] $::env(SKEW_SPANS)
    exit
}

proc extract_spans {tag db_file} {
    global script_file work_dir
    set ::env(SKEW_ROLE)  extract
    set ::env(SKEW_DB)    $db_file
    set ::env(SKEW_SPEF)  $work_dir/$tag.spef
    set ::env(SKEW_SPANS) $work_dir/${tag}_regions.txt
    file delete $::env(SKEW_SPANS)
    exec openroad -exit -no_init -threads [env_or NUM_CORES 4] $script_file >& $work_dir/${tag}_extract.log
    unset ::env(SKEW_ROLE)
    if {![file exists $work_dir/${tag}_regions.txt]} {
        error "extraction of $db_file wrote no region spans, see $work_dir/${tag}_extract.log"
    }
    return $work_dir/$tag.spef
}

# ----------------------------------------------------------------------
# Balance session
# ----------------------------------------------------------------------

set session_start [clock seconds]
set input_db  [env_or SKEW_INPUT  $::results_dir/5_route.odb]
set output_db [env_or SKEW_OUTPUT $::results_dir/5_0_skew.odb]
set work_dir  $::results_dir/[file rootname [file tail $output_db]]
set report_file $::reports_dir/[file rootname [file tail $output_db]].rpt
file mkdir $work_dir

set step_start [clock seconds]
set spef_before [extract_spans before $input_db]
report_usage "extraction before" $step_start

read_slow_liberty
read_db $input_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
read_spef $spef_before

# ----------------------------------------------------------------------
# Ladder
# ----------------------------------------------------------------------

# The tree stage balances the region legs on placement estimates, which
# missed the extracted arrival of single regions by up to 0.4 ns in run
# 23, and its steps on 700 um legs were coarse. Here each leg moves one
# ladder step at a time on the extracted view, where a swapped cell keeps
# its wire, so the timing read before the swap holds after it.
set ladder {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
            sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Loads count routed wire at 0.25 fF/um, as in the tree stage
set ladder_load_ff {
    sg13g2_buf_16        1e9
    sg13g2_buf_8         200
    sg13g2_buf_4         100
    sg13g2_buf_2         50
    sg13g2_buf_1         25
    sg13g2_dlygate4sd1_1 15
    sg13g2_dlygate4sd2_1 15
    sg13g2_dlygate4sd3_1 15
}
set stage_slew_limit 0.45

proc pin_point {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stage_load {inst} {
    set output [$inst findITerm X]
    lassign [pin_point $output] x0 y0
    set load 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_point $iterm] x1 y1
            set load [expr {$load + 8.0 + 0.25 * (abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
        }
    }
    return $load
}

proc stage_slew {inst} {
    set pin [get_pins "[$inst getName]/X"]
    return [get_property $pin slew_max]
}

proc region_stages {region} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^clock_region_${region}_(\\d+)\$" [$inst getName]]} {
            lappend stages $inst
        }
    }
    return $stages
}

# A leg with no step left gets a delay cell ahead of its first stage,
# beside it, where it drives that stage's input alone.
proc add_slot {region} {
    set block [ord::get_db_block]
    set first [$block findInst clock_region_${region}_1]
    set input [$first findITerm A]
    set slot  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clock_region_${region}_0]
    set net   [odb::dbNet_create $block clock_region_${region}_0_clock]
    $net setSigType CLOCK
    [$slot findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$slot findITerm X] connect $net
    lassign [$first getLocation] x y
    $slot setLocation $x $y
    $slot setPlacementStatus PLACED
    return $slot
}

proc remove_slot {region} {
    set block [ord::get_db_block]
    set slot  [$block findInst clock_region_${region}_0]
    set input [[$block findInst clock_region_${region}_1] findITerm A]
    set source [[$slot findITerm A] getNet]
    set net    [$input getNet]
    $input disconnect
    odb::dbInst_destroy $slot
    odb::dbNet_destroy $net
    $input connect $source
}

# The stage of a region that takes the next step, with its new master.
# A slower step goes to the fastest stage that can drive its load one
# step down, a faster step to the slowest stage.
proc step_choice {region direction blocked} {
    set choice ""
    foreach stage [region_stages $region] {
        if {[dict exists $blocked [$stage getName]]} {
            continue
        }
        set level [lsearch $::ladder [[$stage getMaster] getName]]
        if {$level < 0} {
            continue
        }
        set next [expr {$direction eq "slower" ? $level + 1 : $level - 1}]
        if {$next < 0 || $next >= [llength $::ladder]} {
            continue
        }
        set master [lindex $::ladder $next]
        if {$direction eq "slower" && [stage_load $stage] > [dict get $::ladder_load_ff $master]} {
            continue
        }
        if {$choice eq "" ||
            ($direction eq "slower" && $level < [lindex $choice 2]) ||
            ($direction eq "faster" && $level > [lindex $choice 2])} {
            set choice [list $stage $master $level]
        }
    }
    return $choice
}

# ----------------------------------------------------------------------
# Balance helpers
# ----------------------------------------------------------------------

proc latest_of {spans} {
    set latest 0.0
    dict for {region span} $spans {
        set latest [expr {max($latest, [lindex $span 1])}]
    }
    return $latest
}

proc earliest_of {spans} {
    set earliest 1e9
    dict for {region span} $spans {
        set earliest [expr {min($earliest, [lindex $span 0])}]
    }
    return $earliest
}

proc median_latest {spans} {
    set values [lsort -real [lmap {region span} $spans {lindex $span 1}]]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc measure {regions} {
    foreach region $regions {
        dict set ::spans $region [region_span [dict get $::groups $region]]
    }
}

# ----------------------------------------------------------------------
# Leaf loads
# ----------------------------------------------------------------------

# The tree stage sizes each leaf cluster on an estimate of its wire,
# which the router exceeds where it detours round a crowded patch. A leaf
# whose flop clock pins read more than 0.225 ns here, about 140 ps at the
# typical corner, is split in the first round. A copy of its gate or tap
# takes one half of its sinks and is placed at their centre.
set leaf_slew_limit [env_or SKEW_LEAF_SLEW 0.225]

proc leaf_output {inst} {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm X]
}

# Leaf gates and taps that drive a flop clock pin over the limit
proc overloaded_leaves {} {
    set leaves {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::leaf_slew_limit} {
            continue
        }
        set driver [clock_driver [sta::sta_to_db_pin $pin]]
        if {$driver eq "NULL" || $driver in $leaves} {
            continue
        }
        set name [$driver getName]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" || [string match clock_tap_* $name]} {
            lappend leaves $driver
        } else {
            puts "leaf load: [get_full_name $pin] at [format %.3f $slew] ns is driven by $name, which is no leaf"
        }
    }
    return $leaves
}

# Halves a leaf's sinks across the longer side of their box. The copy
# takes the half farther from the driver.
proc split_leaf {driver} {
    set block  [ord::get_db_block]
    set net    [[leaf_output $driver] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [list {*}[pin_point $iterm] $iterm]
        }
    }
    if {[llength $points] < 2} {
        puts "leaf load: [$driver getName] drives one sink and is not split"
        return NULL
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half   [expr {[llength $sorted] / 2}]
    set first  [lrange $sorted 0 $half-1]
    set second [lrange $sorted $half end]

    lassign [pin_point [leaf_output $driver]] x0 y0
    set near_first 0
    foreach point $first {
        set near_first [expr {$near_first + abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}]
    }
    set near_second 0
    foreach point $second {
        set near_second [expr {$near_second + abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}]
    }
    set moved $second
    if {$near_first / double([llength $first]) > $near_second / double([llength $second])} {
        set moved $first
    }

    set name "[$driver getName]_split"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [leaf_output $copy] connect $copy_net
    set x 0
    set y 0
    foreach point $moved {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    puts "leaf load: $name takes [llength $moved] of [llength $points] sinks from [$driver getName]"
    return $copy
}

set groups [region_sinks]
set spans  [dict create]
measure [dict keys $groups]

set fill_masters {sg13g2_fill_2 sg13g2_fill_1}
set_routing_layers -signal [env_or MIN_ROUTING_LAYER Metal2]-[env_or MAX_ROUTING_LAYER Metal5] \
                   -clock  [env_or MIN_ROUTING_LAYER Metal2]-[env_or MAX_ROUTING_LAYER Metal5]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set drc_report $::reports_dir/5_0_skew_drc.rpt

proc route_detail {} {
    global drc_report work_dir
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
    set violations [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
    return $violations
}

# The first round balances every leg on its latest sink. Rerouting the
# resized legs moved single regions by up to 0.12 ns in the trial, so a
# second round runs while the skew is over the goal and trims only the
# regions at either end of the spread.
# SKEW_FIRST_ROUND of 2 starts with a trim on a database that an earlier
# run of this stage balanced.
set skew_goal  [env_or SKEW_GOAL 0.45]
set max_rounds [env_or SKEW_ROUNDS 2]
set late_band  0.12
set margin     [env_or SKEW_BALANCE_MARGIN 0.06]
set report_rows {}
lappend report_rows [format "%-12s %s" before [span_line $work_dir/before_regions.txt]]
set spans_line [span_line $work_dir/before_regions.txt]

set first_round [env_or SKEW_FIRST_ROUND 1]
set leaves      [overloaded_leaves]
puts "leaf load: [llength $leaves] leaves over [format %.3f $leaf_slew_limit] ns"

for {set round $first_round} {$round <= $max_rounds} {incr round} {
    if {$round > 1 && [lindex $spans_line end] <= $skew_goal} {
        break
    }

    # ------------------------------------------------------------------
    # Balance
    # ------------------------------------------------------------------

    set step_start [clock seconds]
    set originals [dict create]
    foreach inst [$block getInsts] {
        if {[string match clock_region_* [$inst getName]]} {
            dict set originals [$inst getName] [[$inst getMaster] getName]
        }
    }

    # Regions are independent below their hubs, so each pass steps every
    # open region at once, times the tree once, and takes back each step
    # that went the wrong way or too far. That stage is then barred.
    set blocked [dict create]
    set moves_late 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        if {$round == 1} {
            set bound [expr {[median_latest $spans] + $late_band}]
        } else {
            set bound [expr {[earliest_of $spans] + $skew_goal}]
        }
        set stepped {}
        dict for {region span} $spans {
            if {[lindex $span 1] <= $bound} {
                continue
            }
            set choice [step_choice $region faster $blocked]
            if {$choice eq ""} {
                continue
            }
            lassign $choice stage master
            lappend stepped [list $region $stage [[$stage getMaster] getName] [lindex $span 1]]
            $stage swapMaster [[ord::get_db] findMaster $master]
        }
        if {[llength $stepped] == 0} {
            break
        }
        measure [lmap step $stepped {lindex $step 0}]
        set undone {}
        foreach step $stepped {
            lassign $step region stage previous high
            if {[lindex [dict get $spans $region] 1] > $high - 0.005} {
                $stage swapMaster [[ord::get_db] findMaster $previous]
                dict set blocked [$stage getName] 1
                lappend undone $region
            } else {
                incr moves_late
            }
        }
        measure $undone
        puts [format "skew round %d: late pass %d, %d steps tried, latest %.3f ns" \
                  $round $pass [llength $stepped] [latest_of $spans]]
    }

    # Early legs step down toward the target, and a leg with no step left
    # gets a delay slot, which then steps down the same ladder. The first
    # round judges a leg by its latest sink, later rounds by its earliest.
    set target [latest_of $spans]
    set moves_early 0
    set slots_added {}
    set blocked [dict create]
    for {set pass 1} {$pass <= 24} {incr pass} {
        set stepped {}
        dict for {region span} $spans {
            lassign $span low high
            if {$round == 1} {
                set early [expr {$high < $target - $margin}]
            } else {
                set early [expr {$low < $target - $skew_goal}]
            }
            if {!$early || [dict exists $blocked region_$region]} {
                continue
            }
            set choice [step_choice $region slower $blocked]
            if {$choice eq "" && [$block findInst clock_region_${region}_0] eq "NULL"} {
                set slot [add_slot $region]
                lappend stepped [list $region $slot slot $high]
                continue
            }
            if {$choice eq ""} {
                dict set blocked region_$region 1
                continue
            }
            lassign $choice stage master
            lappend stepped [list $region $stage [[$stage getMaster] getName] $high]
            $stage swapMaster [[ord::get_db] findMaster $master]
        }
        if {[llength $stepped] == 0} {
            break
        }
        measure [lmap step $stepped {lindex $step 0}]
        set taken 0
        set undone {}
        foreach step $stepped {
            lassign $step region stage previous high
            if {[lindex [dict get $spans $region] 1] <= $target &&
                ($previous eq "slot" || [stage_slew $stage] <= $stage_slew_limit)} {
                incr moves_early
                incr taken
                if {$previous eq "slot"} {
                    lappend slots_added $region
                }
                continue
            }
            if {$previous eq "slot"} {
                remove_slot $region
                dict set blocked region_$region 1
            } else {
                $stage swapMaster [[ord::get_db] findMaster $previous]
                dict set blocked [$stage getName] 1
            }
            lappend undone $region
        }
        measure $undone
        puts [format "skew round %d: early pass %d, %d steps tried, %d taken" $round $pass [llength $stepped] $taken]
    }

    set predicted [list [earliest_of $spans] [latest_of $spans]]
    puts [format "skew round %d: %d steps up, %d steps down, %d delay slots, predicted %.3f to %.3f ns" \
              $round $moves_late $moves_early [llength $slots_added] {*}$predicted]
    report_usage "balance round $round" $step_start

    # ------------------------------------------------------------------
    # Replay under incremental routing
    # ------------------------------------------------------------------

    # The balance swapped and added cells with the router detached. Its
    # result is taken back and applied again once the incremental global
    # route watches the database, so that every touched net is known.
    set chosen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $originals $name] && [dict get $originals $name] ne [[$inst getMaster] getName]} {
            dict set chosen $name [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster [dict get $originals $name]]
        }
    }
    set slot_masters [dict create]
    foreach region $slots_added {
        dict set slot_masters $region [[[$block findInst clock_region_${region}_0] getMaster] getName]
        remove_slot $region
    }
    if {$round != $first_round} {
        set leaves {}
    }
    if {[dict size $chosen] == 0 && [dict size $slot_masters] == 0 && [llength $leaves] == 0} {
        puts "skew round $round: no step taken"
        break
    }

    set step_start [clock seconds]
    remove_fillers
    global_route -start_incremental

    set movable {}
    dict for {name master} $chosen {
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend movable $inst
    }
    dict for {region master} $slot_masters {
        set slot [add_slot $region]
        $slot swapMaster [[ord::get_db] findMaster $master]
        lappend movable $slot
    }
    set split_nets {}
    foreach leaf $leaves {
        set copy [split_leaf $leaf]
        if {$copy ne "NULL"} {
            lappend movable $copy
            lappend split_nets [[leaf_output $leaf] getNet]
        }
    }
    puts "skew round $round: [dict size $chosen] stages resized, [dict size $slot_masters] delay slots added, [llength $split_nets] leaves split"

    # Only the resized and new cells may move
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $movable} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Nets at a moved or resized cell lose their wires, and so do the
    # split leaves, whose old wires still reach the moved sinks
    set touched $split_nets
    foreach net $split_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach inst $movable {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} {
                continue
            }
            lappend touched $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "skew round $round: [llength $touched] nets rerouted"
    global_route -end_incremental

    filler_placement $fill_masters
    global_connect
    check_placement

    # ------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------

    set violations [route_detail]
    set antenna_nets [check_antennas -report_file $::reports_dir/5_0_skew_antennas.rpt]
    puts "skew round $round: detailed route violations $violations, antenna violations $antenna_nets"
    report_usage "route round $round" $step_start

    # Rerouted legs can break the antenna rule again
    set antenna_round 0
    while {$antenna_nets > 0 && $antenna_round < 3} {
        incr antenna_round
        set step_start [clock seconds]
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        filler_placement $fill_masters
        global_connect
        check_placement
        set violations [route_detail]
        set antenna_nets [check_antennas -report_file $::reports_dir/5_0_skew_antennas.rpt]
        puts "antenna round $antenna_round: detailed route violations $violations, antenna violations $antenna_nets"
        report_usage "antenna round $antenna_round" $step_start
    }
    if {$violations > 0 || $antenna_nets > 0} {
        error "skew round $round left $violations route violations and $antenna_nets antenna nets"
    }

    # ------------------------------------------------------------------
    # Extracted result
    # ------------------------------------------------------------------

    set round_db $work_dir/round$round.odb
    write_db $round_db
    set step_start [clock seconds]
    set round_spef [extract_spans round$round $round_db]
    report_usage "extraction round $round" $step_start
    set spans_line [span_line $work_dir/round${round}_regions.txt]
    lappend report_rows [format "%-12s %s" "predicted $round" \
                             [format "all %.3f %.3f skew %.3f" {*}$predicted [expr {[lindex $predicted 1] - [lindex $predicted 0]}]]]
    lappend report_rows [format "%-12s %s" "after $round" $spans_line]
    lappend report_rows [format "%-12s %d up, %d down, %d slots, %d leaves split, %d nets rerouted, %d route violations" \
                             "moves $round" $moves_late $moves_early [llength $slots_added] [llength $split_nets] [llength $touched] $violations]
    puts "skew round $round: $spans_line"

    read_spef $round_spef
    measure [dict keys $groups]
}

write_db $output_db
puts "saved $output_db"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set report [open $report_file w]
puts $report "Region balance on the extracted layout, slow corner, func mode"
foreach row $report_rows {
    puts $report $row
}
close $report
foreach row $report_rows {
    puts $row
}
report_usage "stage" $session_start
