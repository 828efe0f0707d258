# ----------------------------------------------------------------------
# power_ratio.tcl
# Idle and partial-load core power against full load
# ----------------------------------------------------------------------

set idle_limit_pct      15.0
set partial_limit_pct   65.0
set least_annotated_pct 95.0

proc fail {message} {
    puts "power_ratio: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# OpenROAD takes no script arguments, so DATABASE, SPEF, SDC, the three
# activity files and ACTIVITY_SCOPE come from the environment.
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
    fail "DATABASE is not set to a database file"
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

set scope keta_sfp_tb/dut
if {[info exists ::env(ACTIVITY_SCOPE)]} {
    set scope $::env(ACTIVITY_SCOPE)
}

if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# Activity read from one file stays on the pins that the next file leaves
# out, so each file is read in a session of its own.
if {![info exists ::env(POWER_ACTIVITY)]} {
    set results {}
    foreach {run variable} {idle IDLE_ACTIVITY partial PARTIAL_ACTIVITY workload WORKLOAD_ACTIVITY} {
        if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
            fail "$variable is not set to an activity file"
        }
        set command [list env POWER_ACTIVITY=$::env($variable) openroad -exit -no_init [info script]]
        if {[catch {exec {*}$command 2>@1} output]} {
            puts $output
            fail "the $run session stopped"
        }
        set pattern {power_ratio: core (\S+) macro (\S+) annotated (\d+) unannotated (\d+)}
        if {![regexp $pattern $output -> core macro annotated unannotated]} {
            puts $output
            fail "no power figure from the $run session"
        }
        regexp {power_ratio: parasitics ([^\n]+)} $output -> parasitics
        dict set results $run [list $core $macro $annotated $unannotated $::env($variable)]
    }

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    set full [lindex [dict get $results workload] 0]
    if {$full <= 0.0} {
        fail "full-load core power is not positive ($full W)"
    }

    puts "power_ratio: [file tail $database], slow_1p08V_125C, $::env(SIGNOFF_MODE) mode"
    puts "power_ratio: parasitics $parasitics, activity scope $scope, pads excluded"
    puts ""
    puts [format "%-9s %9s %9s %8s %7s %7s %10s  %s" \
        run "core mW" "SRAM mW" share limit result annotated activity]

    set misses 0
    foreach {run limit} [list idle $idle_limit_pct partial $partial_limit_pct workload ""] {
        lassign [dict get $results $run] core macro annotated unannotated activity
        set share [expr {100.0 * $core / $full}]
        set covered [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
        set limit_text "-"
        set result "-"
        if {$limit ne ""} {
            set limit_text [format "%.0f%%" $limit]
            set result pass
            if {$share > $limit} {
                set result FAIL
                incr misses
            }
        }
        puts [format "%-9s %9.3f %9.3f %7.1f%% %7s %7s %9.1f%%  %s" $run [expr {$core * 1e3}] \
            [expr {$macro * 1e3}] $share $limit_text $result $covered [file tail $activity]]
        if {$covered < $least_annotated_pct} {
            puts "power_ratio: $run: only $annotated of [expr {$annotated + $unannotated}] pins take activity from the file"
            incr misses
        }
    }
    puts ""

    if {$misses > 0} {
        puts "power_ratio: FAIL"
        exit 1
    }
    puts "power_ratio: PASS"
    exit 0
}

# ----------------------------------------------------------------------
# One run: database and power corner views
# ----------------------------------------------------------------------

if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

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
# One run: constraints and parasitics
# ----------------------------------------------------------------------

set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE)   slow
set ::clock_tree_built 1

foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        fail "cannot read $sdc: $message"
    }
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    puts "power_ratio: parasitics extracted ([file tail $spef])"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "power_ratio: parasitics estimated from placement"
}

# ----------------------------------------------------------------------
# One run: activity and power
# ----------------------------------------------------------------------

set activity $::env(POWER_ACTIVITY)
switch -- [file extension $activity] {
    .vcd    { set status [catch {read_vcd -scope $scope $activity} message] }
    .saif   { set status [catch {read_saif -scope $scope $activity} message] }
    default { fail "$activity is neither a .vcd nor a .saif file" }
}
if {$status} {
    fail "cannot read $activity: $message"
}

# A scope that matches nothing leaves every pin at the default activity,
# so the annotation count goes back to the report.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set unannotated 0
regexp {unannotated\s+(\d+)} $annotation -> unannotated

# The count wraps below zero where the file annotates more pins than the
# timer counts (pad pins in a netlist with the pad ring), so that reads as
# every pin annotated.
if {$unannotated > 1e18} {
    set unannotated 0
}
set annotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^(\S+)\s+(\d+)$} $line -> source count] && $source ne "unannotated"} {
        incr annotated $count
    }
}

# design_power gives internal, switching, leakage and total power of the
# whole design, then of each group, with macros and pads last.
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    fail "unexpected power figures ([llength $figures] values)"
}
set total [lindex $figures 3]
set macro [lindex $figures 19]
set pad   [lindex $figures 23]
puts [format "power_ratio: core %.6e macro %.6e annotated %d unannotated %d" \
    [expr {$total - $pad}] $macro $annotated $unannotated]
exit 0
