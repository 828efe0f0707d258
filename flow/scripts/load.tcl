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
    source $::kit_dir/setRC.tcl
    set_via_resistance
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
