# ----------------------------------------------------------------------
# check_sdc.tcl
# Constraint check on the synthesized netlist, one mode
# ----------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set mode    $::env(SIGNOFF_MODE)
set report  $build/reports/sdc_$mode.txt

# ----------------------------------------------------------------------
# Slow corner views
# ----------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

read_db $build/1_synth.odb
read_sdc $::env(PROJECT_DIR)/constraints/keta_sfp.sdc
source $::env(PROJECT_DIR)/constraints/reset_arcs.tcl

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set paths 20
if {[info exists ::env(SDC_PATHS)]} {
    set paths $::env(SDC_PATHS)
}

puts "==== mode $mode"
report_clock_properties
check_setup -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# ----------------------------------------------------------------------
# Estimate with fanout buffering
# ----------------------------------------------------------------------

# Reset, enable and BIST nets reach thousands of pins before repair, so
# the raw slack says little about the logic. The estimate buffers them in
# memory, as the floorplan stage will, and saves nothing.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
remove_buffers
repair_design -pre_placement

puts "==== mode $mode, after fanout buffering"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set estimate $build/reports/sdc_${mode}_buffered.txt
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -format end > $estimate
report_checks -path_delay max -from [all_registers] -to [all_registers -data_pins] \
    -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $estimate
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $estimate
puts "paths in $report and $estimate"
