# ----------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups for metal-only fixes
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

# One group holds the cells that a gate-level fix in this netlist draws
# on most, by the final netlist's own statistics. Each group is placed
# as one strip in one row, with its tie cells beside it.
set group_cells {
    nand2   sg13g2_nand2_1    2
    nor2    sg13g2_nor2_1     2
    inv     sg13g2_inv_1      2
    aoi21   sg13g2_a21oi_1    1
    mux2    sg13g2_mux2_1     1
    xor2    sg13g2_xor2_1     1
    buf2    sg13g2_buf_2      1
    buf8    sg13g2_buf_8      1
    flop    sg13g2_dfrbpq_1   1
}
set tie_master    sg13g2_tielo
set tie_fanout    8
set group_count   32
set reach_count   8
set tile_count    6
set min_tile_load 20
set halo_um       20.0

# ----------------------------------------------------------------------
# Functional cells after global placement
# ----------------------------------------------------------------------

proc is_functional {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        return 0
    }
    return [expr {![string match sg13g2_fill* [$master getName]]
                  && ![string match sg13g2_decap* [$master getName]]
                  && ![string match sg13g2_antenna* [$master getName]]}]
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set tile_w    [expr {([$core xMax] - $core_x0) / double($tile_count)}]
set tile_h    [expr {([$core yMax] - $core_y0) / double($tile_count)}]
set functional {}
set flops      {}
array set tile_points {}
foreach inst [$block getInsts] {
    if {![is_functional $inst]} {
        continue
    }
    lassign [cell_center $inst] x y
    lappend functional [list $x $y]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend flops [list $x $y $inst]
    }
    set column [expr {min($tile_count - 1, int(($x - $core_x0) / $tile_w))}]
    set row    [expr {min($tile_count - 1, int(($y - $core_y0) / $tile_h))}]
    lappend tile_points($column,$row) [list $x $y]
}
puts "spare cells: [llength $functional] functional cells, [llength $flops] flops"
foreach key [lsort [array names tile_points]] {
    puts [format "spare cells: tile %s holds %d cells" $key [llength $tile_points($key)]]
}

# ----------------------------------------------------------------------
# Groups by tile
# ----------------------------------------------------------------------

# Every tile with logic in it gets one group, and the rest go to the
# tiles by their share of the cells, largest remainder first, so that
# the groups follow the logic.
set loaded {}
set total  0
foreach key [lsort [array names tile_points]] {
    set load [llength $tile_points($key)]
    if {$load >= $min_tile_load} {
        lappend loaded $key
        incr total $load
    }
}
if {[llength $loaded] > $group_count} {
    error "spare cells: [llength $loaded] loaded tiles for $group_count groups"
}
set spare_left [expr {$group_count - [llength $loaded]}]
set shares {}
set given  0
foreach key $loaded {
    set exact [expr {$spare_left * [llength $tile_points($key)] / double($total)}]
    set groups($key) [expr {1 + int($exact)}]
    incr given [expr {int($exact)}]
    lappend shares [list $key [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $spare_left} {
        break
    }
    incr groups([lindex $entry 0])
    incr given
}

# A tile with several groups is cut into strips of equal cell count
# along its longer spread, and each group goes to the median cell of
# its strip.
set targets {}
foreach key $loaded {
    set points $tile_points($key)
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set parts $groups($key)
    for {set k 0} {$k < $parts} {incr k} {
        set first [expr {$k * [llength $points] / $parts}]
        set last  [expr {($k + 1) * [llength $points] / $parts - 1}]
        set strip [lrange $points $first $last]
        set strip_x [lsort -integer [lmap point $strip {lindex $point 0}]]
        set strip_y [lsort -integer [lmap point $strip {lindex $point 1}]]
        set middle [expr {[llength $strip] / 2}]
        lappend targets [list [lindex $strip_x $middle] [lindex $strip_y $middle]]
    }
}

# The last groups go one at a time to the functional cell farthest from
# every group so far, which shortens the longest reach to a spare.
set reach {}
foreach point $functional {
    set best 1e30
    foreach target $targets {
        set best [expr {min($best, abs([lindex $target 0] - [lindex $point 0]) + abs([lindex $target 1] - [lindex $point 1]))}]
    }
    lappend reach $best
}
for {set k 0} {$k < $reach_count} {incr k} {
    set far 0
    for {set i 1} {$i < [llength $reach]} {incr i} {
        if {[lindex $reach $i] > [lindex $reach $far]} {
            set far $i
        }
    }
    set target [lindex $functional $far]
    lappend targets $target
    set updated {}
    foreach point $functional distance $reach {
        lappend updated [expr {min($distance, abs([lindex $target 0] - [lindex $point 0]) + abs([lindex $target 1] - [lindex $point 1]))}]
    }
    set reach $updated
}

# ----------------------------------------------------------------------
# Row segments
# ----------------------------------------------------------------------

# Rows are cut around each macro with its halo, so a strip placed on a
# row segment lies outside every halo.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
                          [[$row getSite] getWidth]]
}

proc strip_width {} {
    global group_cells tie_master tie_fanout db
    set width 0
    set inputs 0
    foreach {kind master count} $group_cells {
        set cell [$db findMaster $master]
        incr width [expr {$count * [$cell getWidth]}]
        foreach mterm [$cell getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr inputs $count
            }
        }
    }
    set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
    incr width [expr {$ties * [[$db findMaster $tie_master] getWidth]}]
    return [list $width $ties]
}
lassign [strip_width] group_w tie_count

# Nearest row segment that holds the whole strip, and the strip's start
proc strip_place {x y} {
    global segments group_w
    set best ""
    set best_cost 1e30
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 orient site_w
        if {$x1 - $x0 < $group_w} {
            continue
        }
        set start [expr {max($x0, min($x1 - $group_w, $x - $group_w / 2))}]
        set start [expr {$x0 + (($start - $x0) / $site_w) * $site_w}]
        set cost [expr {abs($start + $group_w / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $start $y0 $orient]
        }
    }
    if {$best eq ""} {
        error "spare cells: no row segment holds a strip of [expr {$group_w / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
    }
    return $best
}

# ----------------------------------------------------------------------
# Clock of each group's flop
# ----------------------------------------------------------------------

# A spare flop takes the group clock of the logic around it: the clock
# of the nearest functional flop, followed up through the register
# enables' gates to a group gate or the pclk root. A fix that uses it
# then adds its enable in logic and leaves the tree as it is. Its reset
# and data are tied low, so that it stays in reset and never toggles.
proc group_clock {x y} {
    global flops
    set nearest ""
    set best 1e30
    foreach entry $flops {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [lindex $entry 2]
        }
    }
    set net [[$nearest findITerm CLK] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set gate [$driver getInst]
        if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]
            || [string match u_core.u_clock_groups.* [$gate getName]]} {
            return $net
        }
        set net [[$gate findITerm CLK] getNet]
    }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set spare_insts {}
set spare_ties  {}
set group_centers {}
set index 0
foreach target [lsort -integer -index 1 [lsort -integer -index 0 $targets]] {
    lassign $target x y
    lassign [strip_place $x $y] start row_y orient
    set group [format spare_%02d $index]
    incr index

    # Cells and tie cells along the row
    set cursor $start
    set inputs {}
    set group_insts {}
    foreach {kind master count} $group_cells {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$k]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            incr cursor [[$inst getMaster] getWidth]
            lappend group_insts $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                    $iterm connect [group_clock $x $y]
                } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    lappend inputs $iterm
                }
            }
        }
    }
    set ties {}
    for {set k 0} {$k < $tie_count} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${group}_tie_$k]
        $tie setOrient $orient
        $tie setLocation $cursor $row_y
        $tie setPlacementStatus PLACED
        incr cursor [[$tie getMaster] getWidth]
        set net [odb::dbNet_create $block ${group}_tie_${k}_low]
        [$tie findITerm L_LO] connect $net
        lappend ties $tie
        lappend spare_ties $net
    }
    set k 0
    foreach iterm $inputs {
        set tie [lindex $ties [expr {$k / $tie_fanout}]]
        $iterm connect [[$tie findITerm L_LO] getNet]
        incr k
    }
    lappend spare_insts {*}$group_insts {*}$ties
    lappend group_centers [list [expr {($start + $cursor) / 2}] $row_y]
}
puts [format "spare cells: %d groups of %d cells and %d tie cells, strip %.1f um" \
          $index [expr {[llength $spare_insts] / $index - $tie_count}] $tie_count [expr {$group_w / double($dbu)}]]

# ----------------------------------------------------------------------
# Supplies and holds
# ----------------------------------------------------------------------

# global_connect skips a held cell, so the supplies are joined first.
# The gates, tie cells and tie nets are then held against repair. The
# flops stay free, since a held flop stops the tree builder (ODB-0370).
global_connect
foreach inst $spare_insts {
    if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_ties {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Spare report
# ----------------------------------------------------------------------

# Largest and 95th-percentile Manhattan distance from a functional cell
# to the nearest group, which bounds the wire that a fix adds. A spare
# inside a macro's halo fails the stage.
proc report_spare_groups {halo_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {int($halo_um * $dbu)}]

    set centers {}
    set spares  0
    set inside  {}
    set macros  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros [$inst getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        incr spares
        set box [$inst getBBox]
        set group [join [lrange [split [$inst getName] _] 0 1] _]
        dict lappend centers $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach macro $macros {
            if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
                && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
                lappend inside [$inst getName]
            }
        }
    }
    set groups {}
    dict for {group points} $centers {
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        lappend groups [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }

    set distances {}
    set farthest  {0 ""}
    foreach inst [$block getInsts] {
        if {![is_functional $inst]} {
            continue
        }
        lassign [cell_center $inst] x y
        set best 1e30
        foreach group $groups {
            set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
        if {$best >= [lindex $farthest 0]} {
            set farthest [list $best [$inst getName]]
        }
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    puts [format "spare groups %d, spare and tie cells %d, functional cells %d" [llength $groups] $spares $count]
    puts [format "distance to the nearest group: largest %.0f um, 95th percentile %.0f um, median %.0f um" \
              [expr {[lindex $distances end] / $dbu}] \
              [expr {[lindex $distances [expr {int(0.95 * ($count - 1))}]] / $dbu}] \
              [expr {[lindex $distances [expr {$count / 2}]] / $dbu}]]
    puts "farthest cell [lindex $farthest 1]"
    if {[llength $inside] > 0} {
        error "[llength $inside] spare cells lie within $halo_um um of a macro: [lrange $inside 0 9]"
    }
}
