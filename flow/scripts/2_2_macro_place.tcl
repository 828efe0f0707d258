# ----------------------------------------------------------------------
# 2_2_macro_place.tcl
# Bank rows, calibration macro, halos and keep-outs
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------

set banks {}
set cal   {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_1024x64_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_1P_512x64_c2_bm_bist  { lappend cal $inst }
    }
}
if {[llength $banks] != 8 || [llength $cal] != 1} {
    error "expected 8 banks and 1 calibration macro, found [llength $banks] and [llength $cal]"
}

# Bank number from the last index in the instance name
set bank_of [dict create]
foreach inst $banks {
    if {![regexp {.*[\[_.](\d+)\\?\]?[^0-9]*$} [$inst getName] -> number] || $number > 7} {
        error "no bank number in [$inst getName]"
    }
    if {[dict exists $bank_of $number]} {
        error "bank $number appears twice"
    }
    dict set bank_of $number $inst
}

# ----------------------------------------------------------------------
# Bank stack
# ----------------------------------------------------------------------

set bank_master [[lindex $banks 0] getMaster]
set bank_w      [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h      [expr {[$bank_master getHeight] / double($dbu)}]
set halo        20.0
set channel     200.0
set east_strip  60.0
set site_w      0.48
set row_h       3.78

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}
proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# Columns from the east edge, which keeps its strip clear of macros
set east_x [snap_down [expr {$core_x1 - $east_strip - $bank_w}] $core_x0 $site_w]
set west_x [snap_down [expr {$east_x - 2 * $halo - $bank_w}] $core_x0 $site_w]

# Rows from the south edge. The lower row of each pair is flipped so
# that both rows of a pair have their pins on the channel between them.
set row_a [snap_up [expr {$core_y0 + $halo}] $core_y0 $row_h]
set row_b [snap_up [expr {$row_a + $bank_h + $channel}] $core_y0 $row_h]
set row_c [snap_up [expr {$row_b + $bank_h + 2 * $halo}] $core_y0 $row_h]
set row_d [snap_up [expr {$row_c + $bank_h + $channel}] $core_y0 $row_h]

# Bank slots: {column row orientation}
# Bit 2 of the bank number picks the channel, so the event bus from
# bin_map splits once at the north-west mouth of the stack. The upper
# channel takes banks 0 to 3 because it is the nearer one to bin_map.
# Bit 1 picks the column and bit 0 the side of the channel, so each
# MBIST pair (0 and 1, 2 and 3, ...) faces itself across one channel.
set slots {
    0 {west_x row_c MX}
    1 {west_x row_d R0}
    2 {east_x row_c MX}
    3 {east_x row_d R0}
    4 {west_x row_a MX}
    5 {west_x row_b R0}
    6 {east_x row_a MX}
    7 {east_x row_b R0}
}

foreach {number slot} $slots {
    lassign $slot column row orientation
    set inst [dict get $bank_of $number]
    place_macro -macro_name [$inst getName] \
        -location [list [set $column] [set $row]] \
        -orientation $orientation \
        -exact
    puts [format "bank %d  %-8s at (%8.2f, %8.2f)  %s" $number $orientation \
              [set $column] [set $row] [$inst getName]]
}

# ----------------------------------------------------------------------
# Calibration macro
# ----------------------------------------------------------------------

# u_cal sits on the north band above the west bank column with its pins
# facing south onto the lanes, and one halo below the core's top edge.
set cal_inst [lindex $cal 0]
set cal_h    [expr {[[$cal_inst getMaster] getHeight] / double($dbu)}]
set cal_x    $west_x
set cal_y    [snap_down [expr {$core_y1 - $halo - $cal_h}] $core_y0 $row_h]
place_macro -macro_name [$cal_inst getName] \
    -location [list $cal_x $cal_y] \
    -orientation R0 \
    -exact
puts [format "u_cal   R0  at (%8.2f, %8.2f)  %s" $cal_x $cal_y [$cal_inst getName]]

set stack_top  [expr {$row_d + $bank_h + $halo}]
set band_h     [expr {$core_y1 - $stack_top}]
set channel_lo [expr {$row_b - ($row_a + $bank_h)}]
set channel_hi [expr {$row_d - ($row_c + $bank_h)}]
puts [format "north band %.1f um, channels %.2f and %.2f um, west band %.1f um" \
          $band_h $channel_lo $channel_hi [expr {$west_x - $core_x0}]]
if {$band_h < $cal_h + 2 * $halo + 100} {
    error "north band of $band_h um leaves no room for the lanes"
}

foreach inst [concat $banks $cal] {
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------
# Halos and routing keep-outs
# ----------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo

# The macros obstruct Metal1 to Metal3 whole but leave slivers of Metal4
# between their supply pins. A Metal4 blockage over each outline keeps
# signals off it while the grid still lands on the supply pins.
set metal4 [$tech findLayer Metal4]
foreach inst [concat $banks $cal] {
    set box [$inst getBBox]
    set obstruction [odb::dbObstruction_create $block $metal4 \
                         [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $obstruction setExceptPGNetsObstruction
}

save_stage 2_2_macro_place.odb
