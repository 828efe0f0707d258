# ----------------------------------------------------------------------
# reset_arcs.tcl
# Exceptions for paths through the clear arcs
# ----------------------------------------------------------------------

# Sign-off leaves out the arcs from a clear pin to a flop's output, and so
# these exceptions stand outside the SDC. Every stage of the flow and the
# reset path check time the arcs, and read this file after keta_sfp.sdc,
# whose mode they share. Each exception leaves hold timed, since at the edge
# that starts a reset the signals that mask the clears change with them.

if {![info exists ::mode]} {
    error "reset_arcs.tcl: read keta_sfp.sdc first"
}

# ----------------------------------------------------------------------
# Exceptions by reason
# ----------------------------------------------------------------------

set clear_pins [get_pins -hierarchical */RESET_B]

# Every exception runs through a clear pin and then through a flop's
# output, which only a path through the clear arc does. A path that ends at
# a clear pin is a recovery check and stays timed.
set arc_outputs  [all_registers -output_pins]
set macro_inputs [get_pins {*/A_MEN */A_WEN */A_REN */A_ADDR[*] */A_DIN[*] */A_BM[*]
                            */A_BIST_MEN */A_BIST_WEN */A_BIST_REN */A_BIST_ADDR[*] */A_BIST_DIN[*]}]

if {$::mode ne "shift"} {
    # The chip reset clears every register of both domains, and the sck
    # domain from the pad an edge or two earlier. What its clears change is
    # taken only by registers that are held in reset, and the status
    # outputs are levels that the board reads at rest.
    set_false_path -setup -from [get_cells -hierarchical *u_sync_reset.data_out*] -through $clear_pins \
        -through $arc_outputs

    # The output registers' clear follows one edge later, when out_valid
    # is already low from an edge
    set_false_path -setup -from [get_cells -hierarchical *u_sync_reset.settled*] -through $clear_pins \
        -through $arc_outputs

    # access_allow and bist_allow hold every macro's enables and the output
    # registers' loads from the edge that starts the chip reset, and
    # access_allow from the edge that starts the datapath reset. The
    # clears then ripple to the other macro inputs, the read registers'
    # issue flags and the output registers unread. reset_ctrl asserts it.
    set_false_path -setup -through $clear_pins -through $arc_outputs -to $macro_inputs
    set_false_path -setup -through $clear_pins -through $arc_outputs -to [get_pins -hierarchical {*read_issued*/D *u_out_stream.out_valid*/D *u_out_stream.out_data*/D}]

    # While dp_reset_active is high, regs answers with every counter, busy
    # flag and histogram count as the reset leaves it, which it does not
    # take from the datapath, so the SPI read data takes nothing there that
    # the clears change.
    set_false_path -setup -from [get_cells -hierarchical *u_reset_ctrl.dp_reset_active*] -through $clear_pins \
        -to [get_pins -hierarchical *u_spi_sync.read_data*/D]

    # rst_n may change only while spi_cs_n is high, when spi_sck stands
    # still, so no edge takes what it clears in the sck domain. spi_sync
    # asserts it. Its one pclk path is the synchronizer's first stage.
    set_false_path -setup -from [get_ports rst_n] -through $clear_pins -through $arc_outputs

    # spi_sck rises only while spi_cs_n is low, so the master never samples
    # spi_miso once spi_cs_n has cleared it. spi_sync asserts it.
    set_false_path -setup -from [get_ports spi_cs_n] -through $clear_pins -through $arc_outputs -to [get_ports spi_miso]

    # scan_en is held low in these modes, so no flop takes its scan data
    # input, which the chains join across the clock domains. The scan
    # flops come in at the floorplan, so the synthesized netlist has none.
    set scan_inputs [get_pins -quiet -hierarchical */SCD]
    if {[llength $scan_inputs] > 0} {
        set_false_path -setup -through $clear_pins -through $arc_outputs -to $scan_inputs
    }
}

if {$::mode eq "flow"} {
    # test_mode is static, and the resets that it selects are timed
    # through their clear arcs in shift mode
    set_false_path -setup -from [get_ports test_mode] -through $clear_pins -through $arc_outputs

    # The scan outputs reach the bus in test mode only, where no datapath
    # reset runs
    set_false_path -setup -from [get_cells -hierarchical *u_reset_ctrl.dp_reset_active*] -through $clear_pins \
        -to [get_ports {out_data[*]}]
}

# ----------------------------------------------------------------------
# Registers held by the datapath reset
# ----------------------------------------------------------------------

# The datapath reset holds every register that dp_rst_n clears for 16
# cycles, so what its clears change among those registers is never taken.
# The registers are those whose clear pin dp_reset_active reaches through
# logic, found by a walk through the database.

proc datapath_held_registers {} {
    set start [get_pins -quiet {u_core.u_reset_ctrl.dp_reset_active$_DFF_PN0_/Q}]
    if {[llength $start] != 1} {
        error "reset_arcs.tcl: dp_reset_active not found"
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

if {$::mode ne "shift"} {
    set held_registers [datapath_held_registers]
    if {[llength $held_registers] < 1000} {
        error "reset_arcs.tcl: only [llength $held_registers] registers on the datapath reset"
    }
    set_false_path -setup -from [get_cells {u_core.u_reset_ctrl.dp_reset_active$_DFF_PN0_}] \
        -through $clear_pins -through $arc_outputs \
        -to [get_pins -of_objects $held_registers -filter "direction == input"]
    set held_gates [clock_gates_of_held $held_registers]
    if {[llength $held_gates] > 0} {
        set_false_path -setup -from [get_cells {u_core.u_reset_ctrl.dp_reset_active$_DFF_PN0_}] \
            -through $clear_pins -through $arc_outputs \
            -to [get_pins -of_objects $held_gates -filter "lib_pin_name == GATE"]
    }
    puts "reset_arcs.tcl: [llength $held_registers] registers and [llength $held_gates] clock gates held by the datapath reset"
}
