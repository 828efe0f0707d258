# ----------------------------------------------------------------------
# clock_tree.tcl
# pclk insertion delay and skew at the slow corner
# ----------------------------------------------------------------------

set insertion_limit_ns 3.5
set skew_limit_ns      0.6

proc fail {message} {
    puts "clock_tree: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# OpenROAD takes no script arguments, so DATABASE, SPEF and SDC come from
# the environment.
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
    fail "no database (set DATABASE to a .odb after clock tree synthesis)"
}
set database $::env(DATABASE)

set sdc_files constraints/keta_sfp.sdc
if {[info exists ::env(SDC)]} {
    set sdc_files $::env(SDC)
}
foreach sdc $sdc_files {
    if {![file isfile $sdc]} {
        fail "constraint file $sdc not found"
    }
}

set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    if {![file isfile $spef]} {
        fail "parasitics file $spef not found"
    }
}

if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------
# Database and slow corner views
# ----------------------------------------------------------------------

if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}

set liberty_files [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
            lappend liberty_files $platform/lib/[$master getName]_slow_1p08V_125C.lib
        }
    }
}
foreach liberty $liberty_files {
    if {![file isfile $liberty]} {
        fail "Liberty file $liberty not found"
    }
    read_liberty $liberty
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE)   slow
set ::clock_tree_built 1

foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        fail "cannot read $sdc: $message"
    }
}
set_propagated_clock [all_clocks]

# The 5% derates of the constraints are taken off here, so the figures are
# the tree's own delays. The derates stay a margin of the path checks.
unset_timing_derate

if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    set parasitics "extracted ([file tail $spef])"

    # Clock nets missing from the SPEF would be timed without wires.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
            continue
        }

        # Dummy loads of the tree drive a net with no load, and a pad's
        # bond pad meets its port with no routed wire
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0} {
            continue
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        fail "[llength $bare] clock nets have no parasitics in $spef, first at [lindex $bare 0]"
    }
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------
# Clock and its sinks
# ----------------------------------------------------------------------

set clock ""
foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq "pclk"} {
            set clock $candidate
        }
    }
}
if {$clock eq ""} {
    fail "no clock is defined on the pclk port"
}
set clock_name [get_full_name $clock]

# Delay before the pad is the board's, so source latency is taken off and
# arrivals count from the pclk port.
unset_clock_latency -source $clock

# Registers and macros
# Pins are kept as objects, because names with brackets are patterns to get_pins.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] [list flop $pin]
}
set macro_masters {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        dict incr macro_masters [$master getName]
    }
}
set macro_count 0
dict for {master count} $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        incr macro_count
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                dict set sinks [get_full_name $pin] [list "macro [get_property $pin lib_pin_name]" $pin]
            }
        }
    }
}
if {$macro_count != [tcl::mathop::+ 0 {*}[dict values $macro_masters]]} {
    fail "the timer sees $macro_count of the database's macros"
}
if {[dict size $sinks] == 0} {
    fail "no register or macro clock pin found"
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

set arrivals {}
set other_clocks 0
set unclocked {}
dict for {name sink} $sinks {
    lassign $sink kind pin
    set clocks {}
    foreach clock_object [get_property $pin clocks] {
        lappend clocks [get_full_name $clock_object]
    }
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {$clock_name ni $clocks} {
        incr other_clocks
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no rising arrival of $clock_name at $name ($arrival)"
    }
    dict lappend arrivals $kind [list $arrival $name]
}
if {[llength $unclocked] > 0} {
    fail "no clock reaches [llength $unclocked] sinks, first [lindex $unclocked 0]"
}
if {![dict exists $arrivals flop]} {
    fail "$clock_name reaches no flop"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "clock_tree: $clock_name from port pclk, slow_1p08V_125C, $env(SIGNOFF_MODE) mode"
puts "clock_tree: [file tail $database], parasitics $parasitics"
puts "clock_tree: $macro_count macros, $other_clocks sinks on other clocks left out"
puts ""
puts [format "%-18s %7s %9s %9s" sinks count "min ns" "max ns"]

set everything {}
foreach kind [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
    lappend everything {*}$sorted
    puts [format "%-18s %7d %9.3f %9.3f" $kind [llength $sorted] \
        [lindex $sorted 0 0] [lindex $sorted end 0]]
}
set everything [lsort -real -index 0 $everything]
set earliest [lindex $everything 0]
set latest   [lindex $everything end]
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "%-18s %7d %9.3f %9.3f" all [llength $everything] [lindex $earliest 0] $insertion]
puts ""
puts "clock_tree: earliest sink [lindex $earliest 1]"
puts "clock_tree: latest sink   [lindex $latest 1]"
puts ""

set misses 0
puts [format "%-18s %9s %9s %7s" figure "ns" "limit" result]
foreach {figure value limit} [list "insertion delay" $insertion $insertion_limit_ns "skew" $skew $skew_limit_ns] {
    set result pass
    if {$value > $limit} {
        set result FAIL
        incr misses
    }
    puts [format "%-18s %9.3f %9.3f %7s" $figure $value $limit $result]
}
puts ""

if {$misses > 0} {
    puts "clock_tree: FAIL"
    exit 1
}
puts "clock_tree: PASS"
exit 0
