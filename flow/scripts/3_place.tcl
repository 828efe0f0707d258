# ----------------------------------------------------------------------
# 3_place.tcl
# Global placement, scan chains, repair and legal placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 2_floorplan.odb
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Routing model
# ----------------------------------------------------------------------

set_routing_layers -signal [env_or MIN_ROUTING_LAYER Metal2]-[env_or MAX_ROUTING_LAYER Metal5]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------
# Output registers
# ----------------------------------------------------------------------

# The dump and list buses pull out_stream west towards the banks, and
# its output registers went with it, far from their pads. A fence along
# the east strip holds each register that feeds an out_ pad, with the
# pad's scan output mux, beside the pads.
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set strip    [expr {60 * $dbu}]
set fence_y0 [$core yMax]
set fence_y1 [$core yMin]
set members  {}
foreach bterm [$block getBTerms] {
    if {![string match out_* [$bterm getName]] || [$bterm getName] eq "out_clk"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
            continue
        }
        set fence_y0 [expr {min($fence_y0, [[$pad getBBox] yMin])}]
        set fence_y1 [expr {max($fence_y1, [[$pad getBBox] yMax])}]
        set driver [driver_of [[$pad findITerm c2p] getNet]]
        while {$driver ne "NULL"} {
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_*df* $master]} {
                lappend members $cell
                break
            }
            if {[string match sg13g2_mux2* $master]} {
                lappend members $cell
                set driver [driver_of [[$cell findITerm A0] getNet]]
            } elseif {[string match sg13g2_buf* $master]} {
                set driver [driver_of [[$cell findITerm A] getNet]]
            } else {
                break
            }
        }
    }
}
set fence_y0 [expr {max($fence_y0, [$core yMin])}]
set fence_y1 [expr {min($fence_y1, [$core yMax])}]
set fence [odb::dbRegion_create $block east_outputs]
odb::dbBox_create $fence [expr {[$core xMax] - $strip}] $fence_y0 [$core xMax] $fence_y1
$fence setRegionType INCLUSIVE
foreach cell $members {
    $fence addInst $cell
}
puts "east fence: [llength $members] output registers and muxes"

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set place_start [clock seconds]
global_placement \
    -density [env_or PLACE_DENSITY 0.55] \
    -pad_left 1 \
    -pad_right 1 \
    -timing_driven \
    -routability_driven
puts "global placement took [expr {[clock seconds] - $place_start}] s"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/scan_tree.tcl

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# One tie cell drives every A_BIST_BM pin of the nine macros, and repair
# does not buffer tie nets, so each load gets a tie cell of its own.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Spares come after the chains and the tie repair, so that they join
# neither, and ahead of repair and the tree, which then see them.
source [file dirname [info script]]/spare_cells.tcl

# ----------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

set report_file $::reports_dir/3_place.rpt
utl::teeFileBegin $report_file
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_spare_groups $halo_um

# Port paths wait for the tree, since the forwarded clock's pad delay
# only counts once clocks are propagated, so the slack between
# registers and macros is given apart.
set inner_slack 1e9
foreach path [find_timing_paths -path_delay max -group_path_count 1 \
                  -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
    set inner_slack [expr {min($inner_slack, [get_property $path slack])}]
}
puts [format "register to register worst slack %.3f ns" $inner_slack]
utl::teeFileEnd

save_stage 3_place.odb
write_def $::results_dir/3_place.def

# Routing estimate for the overflow figure. It runs after the database
# is saved, so that the routing stage starts without these guides.
set route_start [clock seconds]
utl::teeFileAppendBegin $report_file
global_route \
    -allow_congestion \
    -verbose \
    -congestion_iterations 10 \
    -congestion_report_file $::reports_dir/3_place_congestion.rpt
utl::teeFileEnd
puts "global route estimate took [expr {[clock seconds] - $route_start}] s"

# ----------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------

set lefs [list $::kit_dir/lef/sg13g2_tech.lef $::kit_dir/lef/sg13g2_stdcell.lef \
               $::kit_dir/lef/sg13g2_io.lef $::kit_dir/lef/bondpad_70x70.lef]
foreach master $::sram_masters {
    lappend lefs $::kit_dir/lef/$master.lef
}
set picture $::reports_dir/3_place.png
file delete $picture
catch {
    exec klayout -b -r [file dirname [info script]]/layout_image.py \
        -rd def_file=$::results_dir/3_place.def \
        -rd lefs=$lefs \
        -rd png=$picture 2>@1
} output
if {![file exists $picture]} {
    error "no layout picture: $output"
}
puts "picture $picture, [file size $picture] bytes"
