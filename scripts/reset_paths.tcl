# ----------------------------------------------------------------------
# reset_paths.tcl
# Timing through asynchronous clear and preset arcs
# ----------------------------------------------------------------------

proc fail {message} {
    puts "reset_paths: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# OpenROAD takes no script arguments, so scripts/reset_paths.py passes
# each session's inputs in the environment.
foreach name {DATABASE CORNER LIBERTY SIGNOFF_MODE RESULT PATH_REPORT ENDPOINTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database      $::env(DATABASE)
set corner        $::env(CORNER)
set mode          $::env(SIGNOFF_MODE)
set result_file   $::env(RESULT)
set path_file     $::env(PATH_REPORT)
set endpoint_file $::env(ENDPOINTS)

file delete -force $result_file $path_file $endpoint_file

if {![file isfile $database]} {
    fail "database $database not found"
}

set roles {slow_1p08V_125C slow typ_1p20V_25C typical fast_1p32V_m40C fast}
if {![dict exists $roles $corner]} {
    fail "unknown corner $corner"
}
if {$mode ni {func shift mbist}} {
    fail "unknown mode $mode"
}

set sdc_files constraints/keta_sfp.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc_files $::env(SDC)
}
foreach sdc $sdc_files {
    if {![file isfile $sdc]} {
        fail "constraint file $sdc not found"
    }
}

# Estimated parasitics serve a database that sign-off has not extracted
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    if {![file isfile $spef]} {
        fail "parasitics file $spef not found"
    }
} elseif {![info exists ::env(ESTIMATE)] || $::env(ESTIMATE) ni {placement global_routing}} {
    fail "no parasitics (set SPEF to sign-off's $corner.spef)"
}

set path_count 10
if {[info exists ::env(PATH_COUNT)] && $::env(PATH_COUNT) ne ""} {
    set path_count $::env(PATH_COUNT)
}
if {![string is integer -strict $path_count] || $path_count < 1} {
    fail "PATH_COUNT must be a positive count"
}

# ----------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------

foreach liberty $::env(LIBERTY) {
    if {![file isfile $liberty]} {
        fail "Liberty file $liberty not found"
    }
    if {[catch {read_liberty $liberty} message]} {
        fail "cannot read $liberty: $message"
    }
}

if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}

# Every instance with signal pins must be bound to a Liberty cell
set unbound {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] ne "NULL"} {
        continue
    }
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL"} {
        fail "no master for [get_full_name $cell]"
    }

    # A bond pad is bare metal in series with its port
    if {[$master getType] eq "COVER"} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict incr unbound [$master getName]
            break
        }
    }
}

if {[dict size $unbound] > 0} {
    fail "no Liberty cell for [join [dict keys $unbound] {, }]"
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   [dict get $roles $corner]
set ::clock_tree_built 1

foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        fail "cannot read $sdc: $message"
    }
}

# The datapath reset's own registers are found by a walk through the
# netlist, which the SDC cannot express
set held_script [file join [file dirname [lindex $sdc_files 0]] reset_arcs.tcl]
if {![file isfile $held_script]} {
    fail "$held_script not found"
}
if {[catch {source $held_script} message]} {
    fail "cannot read $held_script: $message"
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    set parasitics "extracted ([file tail $spef])"

    # A driver pin listed here drives a net that the SPEF left out. Nets
    # that meet a port run through the pad's bond pad with no routed wire,
    # and a net with no load carries no path.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            continue
        }
        if {$pin eq ""} {
            fail "unannotated pin $name is not in the design"
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        fail "[llength $bare] loaded nets have no parasitics in $spef, first at [lindex $bare 0]"
    }
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -$::env(ESTIMATE)
    set parasitics "estimated ($::env(ESTIMATE))"
}

# ----------------------------------------------------------------------
# Asynchronous pins from the Liberty
# ----------------------------------------------------------------------

# A recovery check on a pin without a clear or preset arc would leave
# that pin's assertion untimed, so such a cell fails the check.
set cell_arcs {}
set async_pins {}
set async_outputs {}
set async_names {}
foreach instance [get_cells *] {
    set cell [get_property $instance liberty_cell]
    if {$cell eq "NULL"} {
        continue
    }
    set cell_name [get_name $cell]
    if {![dict exists $cell_arcs $cell_name]} {
        set arcs {}
        set recovery {}
        foreach arc_set [$cell timing_arc_sets] {
            set role [$arc_set role]
            if {$role eq "Reg Set/Clr"} {
                lappend arcs [[$arc_set from] name] [[$arc_set to] name]
            } elseif {$role eq "recovery"} {
                lappend recovery [[$arc_set to] name]
            }
        }
        foreach pin_name [lsort -unique $recovery] {
            if {$pin_name ni [dict keys $arcs]} {
                fail "$cell_name has a recovery check on $pin_name but no clear or preset arc from it"
            }
        }
        dict set cell_arcs $cell_name $arcs
    }
    foreach {from to} [dict get $cell_arcs $cell_name] {
        set from_pin [get_pins -of_objects $instance -filter "lib_pin_name == $from"]
        set to_pin   [get_pins -of_objects $instance -filter "lib_pin_name == $to"]
        if {[llength $from_pin] != 1 || [llength $to_pin] != 1} {
            fail "pins $from and $to of [get_full_name $instance] not found"
        }
        if {![dict exists $async_names [get_full_name $from_pin]]} {
            lappend async_pins $from_pin
            dict set async_names [get_full_name $from_pin] [get_full_name $instance]
        }
        lappend async_outputs $to_pin
    }
}
if {[llength $async_pins] == 0} {
    fail "no instance has a clear or preset pin in its Liberty"
}
set async_cells {}
dict for {cell_name arcs} $cell_arcs {
    if {[llength $arcs] > 0} {
        lappend async_cells $cell_name
    }
}

# ----------------------------------------------------------------------
# Reset sources
# ----------------------------------------------------------------------

# OpenSTA leaves clear and preset arcs out of path search unless this
# variable is set. Paths through an asynchronous pin and then through an
# output of an asynchronous cell are exactly those through the arcs,
# because no other arc leaves those pins.
set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    fail "clear and preset arcs could not be enabled"
}

# Each port or register that reaches an asynchronous pin through logic is
# searched on its own, since a search to all endpoints keeps one path per
# endpoint and would hide a register's resets behind the ports' paths.
# Spare flops hold their pin at a tie cell, which starts no path.
set starts {}
set tied 0
foreach pin [get_fanin -to $async_pins -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        dict set starts $name $pin
        continue
    }
    if {[get_property $pin is_register_clock]} {
        dict set starts [get_full_name [$pin instance]] $pin
        continue
    }
    set net [$pin net]
    set drivers {}
    if {$net ne "NULL"} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    if {[llength $drivers] == 1 && [dict exists $async_names $name]} {
        set inputs [get_pins -quiet -of_objects [$drivers instance] -filter "direction == input"]
        if {[llength $inputs] == 0} {
            incr tied
            continue
        }
    }
    fail "reset source $name is neither a port, a register nor a tie cell"
}
if {[dict size $starts] == 0} {
    fail "no port or register reaches an asynchronous pin"
}

# ----------------------------------------------------------------------
# Paths through the arcs
# ----------------------------------------------------------------------

proc end_kind {path_end} {
    set pin [$path_end pin]
    if {[$path_end is_output_delay] || [$pin is_top_level_port]} {
        return output
    }
    if {[$path_end is_gated_clock]} {
        return gate
    }
    if {[$path_end check_role] in {recovery removal}} {
        return clear
    }
    set cell [get_property [$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return output
    }
    if {[string match RM_IHPSG13_* [get_name $cell]]} {
        return macro
    }
    return data
}

# A path launched by a register starts at its output pin
proc start_name {path_end} {
    set start [[[$path_end path] start_path] pin]
    if {[$start is_top_level_port]} {
        return [get_full_name $start]
    }
    return [get_full_name [$start instance]]
}

# Path pins run from the endpoint back to the start
proc first_async_pin {path_end} {
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[dict exists $::async_names [get_full_name $pin]]} {
            return [get_full_name $pin]
        }
    }
    return ""
}

# One path to each endpoint in each path group, reduced to the worst one
# at each endpoint. The path ends are read out at once, since the next
# search or report deletes them.
set search_limit 1000000

proc search {check from listed_count} {
    set delay [dict get {setup max hold min} $check]
    set from_args {}
    if {$from ne ""} {
        set from_args [list -from $from]
    }
    set path_ends [find_timing_paths -path_delay $delay {*}$from_args \
        -through $::async_pins -through $::async_outputs \
        -group_path_count $::search_limit -endpoint_path_count 1]
    if {[llength $path_ends] >= $::search_limit} {
        fail "$check search stopped at $::search_limit paths"
    }

    set worst {}
    foreach path_end $path_ends {
        set slack [$path_end slack]
        set end [get_full_name [$path_end pin]]
        if {![string is double -strict $slack] || abs($slack) > 1.0} {
            fail "$check slack to $end is $slack"
        }
        if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} {
            continue
        }
        dict set worst $end [list $slack $path_end]
    }

    set records {}
    dict for {end entry} $worst {
        lassign $entry slack path_end
        lappend records [list [expr {$slack * 1e9}] $end [end_kind $path_end] \
            [start_name $path_end] [$path_end check_role] $path_end]
    }
    set records [lsort -real -index 0 $records]

    set listed {}
    foreach record [lrange $records 0 [expr {$listed_count - 1}]] {
        lassign $record slack end kind start role path_end
        set through [first_async_pin $path_end]
        if {$through eq ""} {
            fail "$check path to $end passes no asynchronous pin"
        }
        lappend listed [list $slack $end $kind $start $role $through]
    }
    return [list [lmap record $records {lrange $record 0 4}] $listed]
}

set ends_by_check {}
set ends_by_start {}
set listed_by_start {}
foreach check {setup hold} {
    dict set ends_by_check $check [lindex [search $check "" 0] 0]
    dict for {start pin} $starts {
        lassign [search $check $pin $path_count] records listed
        dict set ends_by_start $check $start $records
        dict set listed_by_start $check $start $listed
    }
}

# The searches from each source must give the whole search's endpoints
# and slacks, or a path starts somewhere that was not traced.
foreach check {setup hold} {
    set whole {}
    foreach record [dict get $ends_by_check $check] {
        dict set whole [lindex $record 1] [lindex $record 0]
    }
    set parts {}
    dict for {start records} [dict get $ends_by_start $check] {
        foreach record $records {
            lassign $record slack end
            if {![dict exists $parts $end] || $slack < [dict get $parts $end]} {
                dict set parts $end $slack
            }
        }
    }
    if {[dict size $parts] != [dict size $whole]} {
        fail "$check: [dict size $whole] endpoints in the whole search, [dict size $parts] from the sources"
    }
    dict for {end slack} $whole {
        if {![dict exists $parts $end] || abs([dict get $parts $end] - $slack) > 0.0005} {
            fail "$check: the sources do not give the whole search's slack at $end"
        }
    }
}

# ----------------------------------------------------------------------
# Reports of the worst paths
# ----------------------------------------------------------------------

# The slack read back from each report must match the search
proc report_worst {check from records} {
    set delay [dict get {setup max hold min} $check]
    lassign [lindex $records 0] slack end
    # Brackets in the instance name are literal, and those of a bus pin
    # are its index
    set slash    [string last / $end]
    set instance [string range $end 0 [expr {$slash - 1}]]
    set pin_name [string range $end [expr {$slash + 1}] end]
    set target ""
    foreach pattern [list [string map {[ \\[ ] \\]} $instance]/$pin_name \
                          [string map {[ \\[ ] \\]} $end] $end] {
        if {$slash > 0 && $target eq ""} {
            set target [get_pins -quiet $pattern]
        }
    }
    if {$target eq ""} {
        set target [get_ports -quiet $end]
    }
    if {$target eq ""} {
        fail "endpoint $end not found"
    }
    sta::redirect_string_begin
    report_checks -path_delay $delay -from $from \
        -through $::async_pins -through $::async_outputs -to $target \
        -group_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 3
    set text [sta::redirect_string_end]

    set reported {}
    foreach {- value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        lappend reported $value
    }
    if {[llength $reported] == 0} {
        fail "no slack line in the $check report to $end"
    }
    set reported [lindex [lsort -real $reported] 0]
    if {abs($reported - $slack) > 0.002} {
        fail "$check report to $end gives slack $reported, the search [format %.3f $slack]"
    }
    return $text
}

set output [open $path_file w]
foreach check {setup hold} {
    dict for {start records} [dict get $ends_by_start $check] {
        if {[llength $records] == 0} {
            continue
        }
        puts $output "path $check $mode $corner $start"
        puts $output [report_worst $check [dict get $starts $start] $records]
    }
}
close $output

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set output [open $result_file w]
puts $output "session $mode $corner"
puts $output "parasitics $parasitics"
puts $output "database [file tail $database]"
puts $output "pins [llength $async_pins] [join $async_cells ,]"
puts $output "sources [dict size $starts] $tied"
foreach check {setup hold} {
    set records [dict get $ends_by_check $check]
    set failing 0
    foreach record $records {
        if {[lindex $record 0] < 0} {
            incr failing
        }
    }
    set worst none
    if {[llength $records] > 0} {
        set worst [format %.3f [lindex $records 0 0]]
    }
    puts $output "check $check [llength $records] $failing $worst"

    dict for {start records} [dict get $ends_by_start $check] {
        set groups {}
        foreach record $records {
            lassign $record slack end kind
            if {![dict exists $groups $kind]} {
                dict set groups $kind [list 0 0 $slack]
            }
            lassign [dict get $groups $kind] count misses worst
            incr count
            if {$slack < 0} {
                incr misses
            }
            dict set groups $kind [list $count $misses [expr {min($worst, $slack)}]]
        }
        dict for {kind group} $groups {
            lassign $group count misses worst
            puts $output "group $check $start $kind $count $misses [format %.3f $worst]"
        }
    }

    dict for {start listed} [dict get $listed_by_start $check] {
        foreach entry $listed {
            lassign $entry slack end kind start role through
            puts $output "path $check [format %.3f $slack] $start [string map {" " _} $role] $through $end $kind"
        }
    }
}
puts $output "done"
close $output

# Failing endpoints
set output [open $endpoint_file w]
foreach check {setup hold} {
    dict for {start records} [dict get $ends_by_start $check] {
        foreach record $records {
            lassign $record slack end kind start role
            if {$slack < 0} {
                puts $output "$check [format %.3f $slack] $start $end $kind [string map {" " _} $role]"
            }
        }
    }
}
close $output

puts "reset_paths: $mode $corner, [llength $async_pins] asynchronous pins, [dict size $starts] reset sources, parasitics $parasitics"
exit 0
