# ----------------------------------------------------------------------
# 7_handoff.tcl
# Layout, abstract, netlists, parasitics, timing and constraints
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set script_file [file normalize [info script]]
set role        [env_or HANDOFF_ROLE views]
set final_db    [env_or HANDOFF_DB $::results_dir/6_final.odb]
set handoff_dir $::results_dir/handoff
set rcx_rules   $::kit_dir/rcx_patterns.rules
file mkdir $handoff_dir

# ----------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------

set corner_names {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}

# The kit's extraction rules hold the nominal corner alone. Sign-off times
# each corner on that one extraction with the capacitance unit set to
# 1.12 pF at the slow corner and 0.88 pF at the fast one, and each corner's
# SPEF here carries the same unit.
set capacitance_units {slow 1.12 typ 1 fast 0.88}

# The SRAM fast views are named for -55 C and stand in for -40 C.
proc corner_libs {corner} {
    set lib_files [env_or [string toupper $corner]_LIB_FILES ""]
    if {$lib_files ne ""} {
        return $lib_files
    }
    set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set io_corner      [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
    set sram_corner    [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    lappend lib_files $::kit_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
    lappend lib_files $::kit_dir/lib/sg13g2_io_$io_corner.lib
    foreach master $::sram_masters {
        lappend lib_files [runtime_view $::kit_dir/lib/${master}_$sram_corner.lib]
    }
    return $lib_files
}

# ----------------------------------------------------------------------
# Corner session: SPEF and Liberty
# ----------------------------------------------------------------------

if {$role eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    set name   [dict get $corner_names $corner]
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $final_db

    set_via_resistance
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $handoff_dir/keta_sfp_$name.spef

    set spef_file $handoff_dir/keta_sfp_$name.spef
    set input [open $spef_file]
    set text [read $input]
    close $input
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $capacitance_units $corner] PF" text]} {
        error "no capacitance unit line of 1 PF in $spef_file"
    }
    set output [open $spef_file w]
    puts -nonewline $output $text
    close $output

    # The model is written in functional mode. A driving cell on the
    # inputs would be counted into every arc of the model and again by the
    # chip's own driver, so the SDC's set_driving_cell is left out here.
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints
    read_spef $handoff_dir/keta_sfp_$name.spef
    write_timing_model -library_name keta_sfp_$name -cell_name keta_sfp $handoff_dir/keta_sfp_$name.lib
    exit
}

# ----------------------------------------------------------------------
# Mode session: SDC
# ----------------------------------------------------------------------

if {$role eq "mode"} {
    set mode $::env(SIGNOFF_MODE)
    read_slow_liberty
    read_db $final_db
    set ::clock_tree_built 1
    read_constraints
    write_sdc -no_timestamp $handoff_dir/keta_sfp_$mode.sdc
    exit
}

# ----------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------

read_slow_liberty
read_db $final_db

file copy -force [file rootname $final_db].gds $handoff_dir/keta_sfp.gds
write_abstract_lef -bloat_occupied_layers $handoff_dir/keta_sfp.lef
write_def $handoff_dir/keta_sfp.def

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Fill, diodes, pad fillers, corners and bond pads carry no function, so
# the netlist without supplies leaves them out. The one with supply pins
# keeps every cell for LVS.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH
                    CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $physical_types {
            if {[string match $pattern [$master getType]]} {
                lappend physical_only [$master getName]
                break
            }
        }
    }
}
write_verilog -remove_cells $physical_only $handoff_dir/keta_sfp.v
write_verilog -include_pwr_gnd $handoff_dir/keta_sfp_power.v

# ----------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------

# A metal-only change reads each spare's master, place and the nets on
# its inputs from this list. Outputs are open and left out.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set spares  {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
    }
}
set spares [lsort $spares]
set output [open $handoff_dir/keta_sfp_spares.txt w]
puts $output "# Keta-SFP spare cells, written by flow/scripts/7_handoff.tcl"
puts $output "# Place is the cell's origin in um. Inputs give pin=net."
puts $output [format "%-20s %-18s %10s %10s %-6s %s" name master x y orient inputs]
foreach name $spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
            lappend inputs [$mterm getName]=[[$iterm getNet] getName]
        }
    }
    puts $output [format "%-20s %-18s %10.2f %10.2f %-6s %s" $name [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [join $inputs " "]]
}
close $output
if {[llength $spares] == 0} {
    error "no spare cell in $final_db"
}
puts "spare list: [llength $spares] cells"

# ----------------------------------------------------------------------
# Corner and mode sessions
# ----------------------------------------------------------------------

# Several corners loaded in one session mix their views in a forwarded
# clock's latency and in a written model, so each corner has a session
# of its own. Each mode needs its own, since constraints cannot be
# unloaded. At most NUM_CORES sessions run at a time.
set jobs     [env_or NUM_CORES 4]
set log_dir  [env_or LOG_DIR $::results_dir/logs]
set sessions {}
foreach {corner name} $corner_names {
    lappend sessions corner $corner $log_dir/7_handoff_$name.log
}
foreach mode {func shift mbist} {
    lappend sessions mode $mode $log_dir/7_handoff_$mode.log
}
file mkdir $log_dir

set pending {}
foreach {session_role value log} $sessions {
    set ::env(HANDOFF_ROLE) $session_role
    set ::env(HANDOFF_DB)   $final_db
    if {$session_role eq "corner"} {
        set ::env(HANDOFF_CORNER) $value
        set ::env(SIGNOFF_MODE)   func
    } else {
        set ::env(SIGNOFF_MODE) $value
    }
    lappend pending [open [list | sh -c "openroad -exit -no_init -threads 1 $script_file > $log 2>&1"] r]
    if {[llength $pending] >= $jobs} {
        close [lindex $pending 0]
        set pending [lrange $pending 1 end]
    }
}
foreach channel $pending {
    close $channel
}
unset ::env(HANDOFF_ROLE) ::env(SIGNOFF_MODE)

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

set views {keta_sfp.gds keta_sfp.lef keta_sfp.def keta_sfp.v keta_sfp_power.v keta_sfp_spares.txt}
foreach {corner name} $corner_names {
    lappend views keta_sfp_$name.lib keta_sfp_$name.spef
}
foreach mode {func shift mbist} {
    lappend views keta_sfp_$mode.sdc
}

set missing {}
foreach view $views {
    if {![file exists $handoff_dir/$view] || [file size $handoff_dir/$view] == 0} {
        lappend missing $view
    }
}

# The commit is the checkout's at hand-off, with the count of files that
# differ from it, since the database itself records no commit.
set project_dir [env_or PROJECT_DIR [pwd]]
set commit  unknown
set changed unknown
catch {
    set commit [exec git -C $project_dir rev-parse --short HEAD]
    set status [exec git -C $project_dir status --porcelain --untracked-files=no]
    set changed [llength [lsearch -all -inline -not [split $status \n] {}]]
}

set manifest [open $handoff_dir/MANIFEST w]
puts $manifest "# Keta-SFP hand-off views, written by flow/scripts/7_handoff.tcl"
puts $manifest [format "%-16s %s" run      [env_or RUN_NAME [file normalize $::results_dir]]]
puts $manifest [format "%-16s %s" commit   $commit]
puts $manifest [format "%-16s %s" changed  "$changed tracked files differ from the commit"]
puts $manifest [format "%-16s %s" database [file normalize $final_db]]
puts $manifest [format "%-16s %s" written  [clock format [clock seconds] -format "%Y-%m-%d %H:%M"]]
puts $manifest [format "%-16s %s" openroad [ord::openroad_version]]
puts $manifest ""
foreach view $views {
    if {$view in $missing} {
        puts $manifest [format "%-32s %s" $view "not written"]
        continue
    }
    set md5 [lindex [exec md5sum $handoff_dir/$view] 0]
    puts $manifest [format "%-32s %12d  %s" $view [file size $handoff_dir/$view] $md5]
    puts [format "%-32s %12d bytes" $view [file size $handoff_dir/$view]]
}
close $manifest

if {[llength $missing] > 0} {
    error "hand-off views not written: $missing (see $log_dir/7_handoff_*.log)"
}
