# ----------------------------------------------------------------------
# reset_held.tcl
# Datapath reset paths into registers it holds
# ----------------------------------------------------------------------

# The datapath reset holds every register that dp_rst_n clears for 16
# cycles, so what its clears change among those registers is never taken.
# The registers are those whose clear pin dp_reset_active reaches through
# logic, found by a walk through the database. Read after keta_sfp.sdc, in
# every mode but shift, by sessions that time the clear arcs.

proc datapath_held_registers {} {
    set start [get_pins -quiet {u_core.u_reset_ctrl.dp_reset_active$_DFF_PN0_/Q}]
    if {[llength $start] != 1} {
        error "reset_held.tcl: dp_reset_active not found"
    }

    set queue [list $start]
    set seen  {}
    set held  {}
    while {[llength $queue] > 0} {
        set driver [lindex $queue 0]
        set queue  [lrange $queue 1 end]
        set net    [get_nets -quiet -of_objects $driver]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load lib_pin_name] eq "RESET_B"} {
                lappend held $cell
                continue
            }
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            set sequential 0
            foreach output $outputs {
                if {[get_property $output lib_pin_name] in {Q Q_N GCLK}} {
                    set sequential 1
                }
            }
            if {!$sequential} {
                lappend queue {*}$outputs
            }
        }
    }
    return $held
}

# A clock gate whose enable the clears change is harmless when every
# register behind it is held, since a gated edge then clocks only registers
# whose clear is asserted.
proc clock_gates_of_held {held} {
    set held_names {}
    foreach cell $held {
        dict set held_names [get_full_name $cell] 1
    }
    set gates {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set queue [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
        set all_held 1
        set sinks 0
        while {[llength $queue] > 0 && $all_held} {
            set driver [lindex $queue 0]
            set queue  [lrange $queue 1 end]
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set pin  [get_property $load lib_pin_name]
                if {$pin in {CLK A_CLK A_BIST_CLK}} {
                    incr sinks
                    if {![dict exists $held_names [get_full_name $cell]]} {
                        set all_held 0
                    }
                } else {
                    lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
                }
            }
        }
        if {$all_held && $sinks > 0} {
            lappend gates $gate
        }
    }
    return $gates
}

if {[info exists ::mode] && $::mode ne "shift"} {
    set held_registers [datapath_held_registers]
    if {[llength $held_registers] < 1000} {
        error "reset_held.tcl: only [llength $held_registers] registers on the datapath reset"
    }
    set held_cells $held_registers
    set_false_path -setup -from [get_cells {u_core.u_reset_ctrl.dp_reset_active$_DFF_PN0_}] \
        -through [get_pins -hierarchical */RESET_B] \
        -to [get_pins -of_objects $held_cells -filter "direction == input"]
    set held_gates [clock_gates_of_held $held_registers]
    if {[llength $held_gates] > 0} {
        set_false_path -setup -from [get_cells {u_core.u_reset_ctrl.dp_reset_active$_DFF_PN0_}] \
            -through [get_pins -hierarchical */RESET_B] \
            -to [get_pins -of_objects $held_gates -filter "lib_pin_name == GATE"]
    }
    puts "reset_held.tcl: [llength $held_registers] registers and [llength $held_gates] clock gates held by the datapath reset"
}
