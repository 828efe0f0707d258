# ----------------------------------------------------------------------
# eco_electrical.tcl
# Drivers near their slew or capacitance limit
# ----------------------------------------------------------------------

# Pins over the given share of their slew or capacitance limit, worst
# first, as {kind pin value limit}. The timer reports the pins with the
# least slack, so the count is set well above the number expected.
proc pins_near_limits {share {count 2000}} {
    sta::with_output_to_variable checks \
        [list report_check_types -max_slew -max_capacitance -max_count $count -digits 4]
    set pins {}
    set kind ""
    foreach line [split $checks \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            continue
        }
        if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+) \((VIOLATED|MET)\)} \
                                 $line -> name limit value]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [is_pad_outside_pin $pin]} {
            continue
        }
        if {$value > $share * $limit} {
            lappend pins [list $kind $name $value $limit]
        }
    }
    return $pins
}

# The output pads' outside pins drive the board and are held to the
# board's limits by sign-off
proc is_pad_outside_pin {pin} {
    return [expr {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
                  && [get_property $pin lib_pin_name] eq "pad"}]
}

# Output pin that drives the net of a pin
proc driving_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return $driver
    }
    return ""
}

# Stronger masters of the same function, weakest first. The kit names a
# cell's drive strength in its last field, and the ports must match.
proc stronger_masters {lib_cell} {
    set name [get_property $lib_cell name]
    if {![regexp {^(.*)_(\d+)$} $name -> base size]} {
        return {}
    }
    set sizes {}
    foreach candidate [get_lib_cells -quiet */${base}_*] {
        set candidate_name [get_property $candidate name]
        if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $candidate_name -> candidate_size]} {
            continue
        }
        if {$candidate_size <= $size || [get_property $candidate dont_use]} {
            continue
        }
        if {![sta::equiv_cell_ports $lib_cell $candidate]} {
            continue
        }
        lappend sizes [list $candidate_size $candidate_name]
    }
    set names {}
    foreach entry [lsort -integer -index 0 $sizes] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# Worst share of its limit that a net's pins reach
proc net_limit_share {net} {
    sta::with_output_to_variable checks \
        [list report_check_types -max_slew -max_capacitance -net $net -max_count 1000 -digits 4]
    set worst 0.0
    foreach line [split $checks \n] {
        if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+) \((VIOLATED|MET)\)} \
                 $line -> name limit value] && $limit > 0} {
            set worst [expr {max($worst, $value / $limit)}]
        }
    }
    return $worst
}

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
        set term [sta::sta_to_db_port $pin]
        lassign [$term getFirstPinLocation] found x y
    } else {
        lassign [$term getAvgXY] found x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each driver over the share of a limit on the extracted layout is sized
# up to the weakest master of its function that brings the net under the
# share. Registers, macros and pads, and drivers already at their
# strongest, keep their master, and a buffer beside the far half of the
# loads takes those loads over. Returns {resized buffered left} lists.
proc mend_electrical {near_pins share held_nets fixed_masters buffer_master} {
    set held {}
    foreach net $held_nets {
        dict set held [get_full_name $net] 1
    }
    set fixed {}
    foreach lib_cell $fixed_masters {
        dict set fixed [get_property $lib_cell name] 1
    }

    set resized  {}
    set buffered {}
    set left     {}

    # Nets to mend, found before a split hands loads to a new driver
    set targets {}
    foreach entry $near_pins {
        set name [lindex $entry 1]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set driver [driving_pin $pin]
        if {$driver eq ""} {
            lappend left "$name has no driver"
            continue
        }
        set net_name [get_full_name [get_nets -of_objects $driver]]
        if {![dict exists $targets $net_name]} {
            dict set targets $net_name [get_full_name $driver]
        }
    }

    dict for {net_name driver_name} $targets {
        set driver [get_pins $driver_name]
        set net [get_nets -of_objects $driver]
        if {[dict exists $held $net_name]} {
            lappend left "$driver_name on held net $net_name"
            continue
        }

        # Stronger master of the same function
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set lib_cell [get_lib_cells -quiet */$master]
        set sized 0
        if {$lib_cell ne "" && ![dict exists $fixed $master]} {
            foreach candidate [stronger_masters $lib_cell] {
                replace_cell $cell $candidate
                if {[net_limit_share $net] <= $share} {
                    lappend resized [list $driver_name $master $candidate]
                    set sized 1
                    break
                }
            }
            if {!$sized && [get_property $cell ref_name] ne $master} {
                replace_cell $cell $master
            }
        }
        if {$sized} {
            continue
        }

        # Far half of the loads behind a buffer at their centre
        lassign [pin_location $driver] driver_x driver_y
        set loads {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lassign [pin_location $load] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
        }
        if {[llength $loads] == 0} {
            lappend left "$driver_name drives no cell input"
            continue
        }
        set loads [lsort -real -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
        set far_pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $far {
            lappend far_pins [lindex $load 1]
            set sum_x [expr {$sum_x + [lindex $load 2]}]
            set sum_y [expr {$sum_y + [lindex $load 3]}]
        }
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]

        # A lone load gets its buffer halfway along the wire
        if {[llength $loads] == 1} {
            set x [expr {($x + $driver_x) / 2.0}]
            set y [expr {($y + $driver_y) / 2.0}]
        }
        set index [expr {[llength $buffered] + 1}]
        insert_buffer -buffer_cell $buffer_master -load_pins $far_pins -location [list $x $y] \
            -buffer_name eco_split_$index -net_name eco_split_net_$index
        lappend buffered [list $driver_name [llength $far_pins] [llength $loads]]
    }
    return [list $resized $buffered $left]
}

# Pins of the nets whose drivers the mend may edit, for taking out the
# fill cells around them
proc near_limit_net_pins {names} {
    set pins {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach net_pin [get_pins -quiet -of_objects $net] {
            lappend pins [get_full_name $net_pin]
        }
    }
    return [lsort -unique $pins]
}
