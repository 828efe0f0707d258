# ----------------------------------------------------------------------
# load.tcl
# Paths, views and database loading for the stages
# ----------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::kit_dir     [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set ::results_dir [env_or BUILD_DIR [env_or RESULTS_DIR build/keta_sfp]]
set ::reports_dir [env_or REPORTS_DIR $::results_dir/reports]
set ::sdc_file    [env_or SDC_FILE constraints/keta_sfp.sdc]
file mkdir $::results_dir $::reports_dir

set_thread_count [env_or NUM_CORES 6]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set ::sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
}

proc read_views {} {
    read_lef $::kit_dir/lef/sg13g2_tech.lef
    read_lef $::kit_dir/lef/sg13g2_stdcell.lef
    read_lef $::kit_dir/lef/sg13g2_io.lef
    read_lef $::kit_dir/lef/bondpad_70x70.lef
    foreach master $::sram_masters {
        read_lef $::kit_dir/lef/$master.lef
    }
}

# Setup is judged at the slow corner alone in these stages; the clock
# tree and repair stages load both corners.
proc read_slow_liberty {} {
    if {[env_or SLOW_LIB_FILES ""] ne ""} {
        foreach lib $::env(SLOW_LIB_FILES) {
            read_liberty $lib
        }
        return
    }
    read_liberty $::kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::kit_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach master $::sram_masters {
        read_liberty [runtime_view $::kit_dir/lib/${master}_slow_1p08V_125C.lib]
    }
}

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which
# stops repair_design (RSZ-0169). Outside make, which writes its own
# copies, a run-time copy with the limit read as 0.064 pF is used.
proc runtime_view {lib} {
    set copy_dir $::results_dir/views
    file mkdir $copy_dir
    set copy $copy_dir/[file tail $lib]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
        set input [open $lib]
        set text [read $input]
        close $input
        regsub -all {max_capacitance[ \t]*:[ \t]*"6\.4e-14"} $text {max_capacitance : 0.064} text
        set output [open $copy w]
        puts $output "/* Run-time copy of [file tail $lib], written by flow/scripts/load.tcl */"
        puts -nonewline $output $text
        close $output
    }
    return $copy
}

# A stage run on its own reads the previous database. Sourced after the
# previous stage in one session, it carries on with the design loaded.
proc load_stage {db_name} {
    if {[[ord::get_db] getChip] ne "NULL"} {
        return
    }
    read_slow_liberty
    read_db $::results_dir/$db_name
}

proc read_constraints {} {
    if {![file exists $::sdc_file]} {
        error "constraints $::sdc_file not found"
    }
    read_sdc $::sdc_file

    # The timer leaves out the clear and preset arcs unless told. Every
    # stage times them, as the reset path check does, so that repair sees
    # the datapath reset's paths into the registers that it does not clear
    # and the hold of the last spi_sck edge against spi_cs_n.
    source [file dirname $::sdc_file]/reset_arcs.tcl
    set ::sta_preset_clear_arcs_enabled 1

    source $::kit_dir/setRC.tcl
    set_via_resistance
    match_extraction_rc
}

# ----------------------------------------------------------------------
# Wire RC against the extraction
# ----------------------------------------------------------------------

# The platform's setRC.tcl gives Metal5 0.086 fF/um, where the kit's
# extraction read 0.207 on run 28's routed nets, and Metal5 carried 38%
# of their long wire. Those nets read up to twice the estimated load once
# extracted, and small repeaters on them broke the slew limit by over a
# nanosecond. Its resistance is 1.5 to 6 times the extracted 0.44 ohm/um.
# Each layer and the placement wire model, which counts vias in its
# resistance, are scaled to the extraction ({capacitance resistance}),
# and each corner gets sign-off's capacitance unit on top.
set ::extraction_rc_scale {
    Metal2 {0.80 0.17}
    Metal3 {0.88 0.29}
    Metal4 {1.11 0.69}
    Metal5 {2.41 0.64}
    signal {1.03 0.46}
    clock  {1.12 0.67}
}
set ::corner_cap_unit {slow 1.12 fast 0.88}

proc match_extraction_rc {} {
    set input [open $::kit_dir/setRC.tcl]
    set text [read $input]
    close $input
    set layers {}
    foreach {- layer ohms farads} [regexp -all -inline -line \
            {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text] {
        dict set layers $layer [list $ohms $farads]
    }
    set wires {}
    foreach {- kind ohms farads} [regexp -all -inline -line \
            {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text] {
        dict set wires $kind [list $ohms $farads]
    }
    if {![dict exists $layers Metal5] || ![dict exists $wires signal]} {
        error "no layer or wire RC in the platform's setRC.tcl"
    }

    set scenes [sta::scenes]
    set targets {}
    dict for {corner unit} $::corner_cap_unit {
        if {$corner in $scenes} {
            lappend targets [list -corner $corner] $unit
        }
    }
    # A session with the slow views alone is judged for setup
    if {[llength $targets] == 0} {
        set targets [list {} [dict get $::corner_cap_unit slow]]
    }

    foreach {corner_args unit} $targets {
        dict for {name scale} $::extraction_rc_scale {
            lassign $scale c_scale r_scale
            if {[dict exists $layers $name]} {
                lassign [dict get $layers $name] ohms farads
                set_layer_rc -layer $name {*}$corner_args \
                    -resistance  [expr {$ohms * $r_scale}] \
                    -capacitance [expr {$farads * $c_scale * $unit}]
            } else {
                lassign [dict get $wires $name] ohms farads
                set_wire_rc -$name {*}$corner_args \
                    -resistance  [expr {$ohms * $r_scale}] \
                    -capacitance [expr {$farads * $c_scale * $unit}]
            }
        }
    }
}

# The platform's setRC.tcl gives Via1 to Via4 2 ohms a cut and writes it
# into the database, where the technology LEF gives 20. With 2 ohms the
# stage's own extraction read a via-heavy path 0.74 ns faster than
# sign-off did (run 14), so the LEF's values are set back.
proc set_via_resistance {} {
    set input [open $::kit_dir/lef/sg13g2_tech.lef]
    set layer ""
    set cut   0
    set ohms  {}
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set ohms $layer $value
        }
    }
    close $input
    if {![dict exists $ohms Via1]} {
        error "no cut resistance for Via1 in the technology LEF"
    }
    dict for {layer value} $ohms {
        set_layer_rc -via $layer -resistance [expr {$value / 1000.0}]
    }
}

proc save_stage {db_name} {
    write_db $::results_dir/$db_name
    puts "saved $::results_dir/$db_name"
}

# ----------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------

# Pad cell on a port, found through the port's net
proc port_pad {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $port has no pad"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Test input of the out_data[k] pad's scan output mux
proc scan_output_pin {block k} {
    set driver [driver_of [[[port_pad $block out_data\[$k\]] findITerm c2p] getNet]]
    while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
        error "out_data\[$k\] is not driven by its scan output mux"
    }
    return [[$driver getInst] findITerm A1]
}
