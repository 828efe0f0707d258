# ----------------------------------------------------------------------
# 7_handoff.tcl
# Netlists, DEF, parasitics and GDS for hand-off
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 6_final.odb

set handoff_dir $::results_dir/handoff
file mkdir $handoff_dir

# ----------------------------------------------------------------------
# Netlists and DEF
# ----------------------------------------------------------------------

write_verilog $handoff_dir/keta_sfp.v
write_verilog -include_pwr_gnd $handoff_dir/keta_sfp_power.v
write_def $handoff_dir/keta_sfp.def

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit's extraction rules hold one corner, so one SPEF is written.
# The session saves no database, since extraction drops the router's
# patches from the database in memory.
set_via_resistance
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $handoff_dir/keta_sfp.spef

# ----------------------------------------------------------------------
# Constraints and layout
# ----------------------------------------------------------------------

file copy -force $::sdc_file $handoff_dir/keta_sfp.sdc
file copy -force $::results_dir/6_final.gds $handoff_dir/keta_sfp.gds

foreach name {keta_sfp.v keta_sfp_power.v keta_sfp.def keta_sfp.spef keta_sfp.sdc keta_sfp.gds} {
    if {![file exists $handoff_dir/$name] || [file size $handoff_dir/$name] == 0} {
        error "hand-off view $name was not written"
    }
    puts [format "%-20s %12d bytes" $name [file size $handoff_dir/$name]]
}
