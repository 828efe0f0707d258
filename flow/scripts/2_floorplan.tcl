# ----------------------------------------------------------------------
# 2_floorplan.tcl
# Pad ring, macros, scan flops and power grid
# ----------------------------------------------------------------------

# Each step saves its own database and can also be run on its own.
source [file dirname [info script]]/2_1_floorplan.tcl
source [file dirname [info script]]/2_2_macro_place.tcl
source [file dirname [info script]]/2_3_scan_replace.tcl
source [file dirname [info script]]/2_4_power_grid.tcl
