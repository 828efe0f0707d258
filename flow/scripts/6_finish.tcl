# ----------------------------------------------------------------------
# 6_finish.tcl
# Final database, netlist, GDS, seal ring and fill
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 5_1_eco.odb

set block       [ord::get_db_block]
set script_dir  [file normalize [file dirname [info script]]]
set objects_dir $::results_dir/objects
set log_dir     [env_or LOG_DIR $::results_dir/logs]
file mkdir $objects_dir $log_dir

# ----------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------

save_stage 6_final.odb
write_def $::results_dir/6_final.def

# Fill, diodes, pad fillers, corners and bond pads have no function, so
# the netlist leaves them out as the stock flow does.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH
                    CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        set physical 0
        foreach pattern $physical_types {
            if {[string match $pattern $type]} {
                set physical 1
            }
        }
        if {!$physical && [get_lib_cells -quiet */[$master getName]] eq ""} {
            set physical 1
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set physical 0
                }
            }
        }
        if {$physical} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::results_dir/6_final.v
puts "netlist without [llength $physical_only] physical-only masters"

# ----------------------------------------------------------------------
# Layer technology for streaming
# ----------------------------------------------------------------------

# KLayout reads LEF paths in a .lyt relative to the DEF's folder, and a
# GDS streamed with a missing LEF loses its vias with only a warning.
# The run-time copy names every LEF and the map by absolute path.
set lef_files [list $::kit_dir/lef/sg13g2_tech.lef \
                    $::kit_dir/lef/sg13g2_stdcell.lef \
                    $::kit_dir/lef/sg13g2_io.lef \
                    $::kit_dir/lef/bondpad_70x70.lef]
set gds_files [list $::kit_dir/gds/sg13g2_stdcell.gds \
                    $::kit_dir/gds/sg13g2_io.gds \
                    $::kit_dir/gds/bondpad_70x70.gds]
foreach master $::sram_masters {
    lappend lef_files $::kit_dir/lef/$master.lef
    lappend gds_files $::kit_dir/gds/$master.gds
}

set input [open $::kit_dir/sg13g2.lyt]
set technology [read $input]
close $input
set lef_entries ""
foreach lef $lef_files {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology \
    "<map-file>[file normalize $::kit_dir/sg13g2.map]</map-file>" technology
set technology_file $objects_dir/klayout.lyt
set output [open $technology_file w]
puts -nonewline $output $technology
close $output

# ----------------------------------------------------------------------
# GDS stream
# ----------------------------------------------------------------------

# The SRAM layouts hold bit-cell frames that are empty by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

set merged_gds $objects_dir/6_final_merged.gds
set step_start [clock seconds]
exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=$::results_dir/6_final.def \
    -rd in_files=$gds_files \
    -rd seal_file= \
    -rd out_file=$merged_gds \
    -rd tech_file=$technology_file \
    -rd layer_map=[file normalize $::kit_dir/sg13g2.map] \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $log_dir/6_1_merge.log
puts "GDS merge took [expr {[clock seconds] - $step_start}] s"

set input [open $log_dir/6_1_merge.log]
set merge_log [read $input]
close $input
if {[regexp -line {^\[ERROR\].*$} $merge_log problem]} {
    error "GDS merge: $problem"
}

# ----------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set step_start [clock seconds]
exec python3 $script_dir/seal_fill.py \
    --input  $merged_gds \
    --output $::results_dir/6_final.gds \
    --width  [expr {[$die dx] / double($dbu)}] \
    --height [expr {[$die dy] / double($dbu)}] \
    --work   $objects_dir \
    --log    $log_dir/6_2_seal_fill.log >@ stdout 2>@ stderr
puts "seal ring and fill took [expr {[clock seconds] - $step_start}] s"

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

set picture $::reports_dir/6_final.png
file delete $picture
exec klayout -b -r $script_dir/gds_image.py \
    -rd gds_file=$::results_dir/6_final.gds \
    -rd png=$picture >@ stdout 2>@ stderr
if {![file exists $picture]} {
    error "no layout picture"
}
puts "picture $picture, [file size $picture] bytes"

# Spare groups marked on the placed cells
set picture $::reports_dir/6_final_spares.png
file delete $picture
exec klayout -b -r $script_dir/spare_image.py \
    -rd def_file=$::results_dir/6_final.def \
    -rd lefs=$lef_files \
    -rd png=$picture >@ stdout 2>@ stderr
if {![file exists $picture]} {
    error "no spare picture"
}
puts "picture $picture, [file size $picture] bytes"
