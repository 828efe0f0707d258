# ----------------------------------------------------------------------
# 2_4_power_grid.tcl
# Core rings, straps, rails and SRAM grids
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 2_3_scan_replace.odb

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------

# TopMetal2 lines over 5 um wide need 5 um to a parallel neighbour
# (TM2.bR). The rings keep exactly that, and the TopMetal2 straps stay
# under 5 um so that they never bring the rule in.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid \
    -layers       {TopMetal1 TopMetal2} \
    -widths       {10.0 10.0} \
    -spacings     {5.0 5.0} \
    -core_offsets {10.0 10.0}

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 \
    -width 6.0 -pitch 100.0 -spacing 44.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 \
    -width 4.0 -pitch 100.0 -spacing 46.0 -offset 25.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The macros bring their supplies up on Metal4 only, running upright
# over the whole array. Metal5 stripes cross them and meet the
# TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 \
    -width 2.0 -pitch 30.0 -spacing 13.0 -offset 8.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Pad links
# ----------------------------------------------------------------------

# pdngen finds no core-side pins on these pads, since their supply pins
# stop short of the pad edge. Each VDD pad is joined from its TopMetal2
# pin and each VSS pad from its TopMetal1 rail, straight to its own
# ring. Where that ring is the inner one and on the same layer as the
# link, the link hops to the other layer across the outer ring.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set link_width  [expr {30 * $dbu}]
set clearance   [expr {5 * $dbu}]
set hop_overlap [expr {10 * $dbu}]

proc side_of {box core} {
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    if {[$box yMax] <= [$core yMin]} { return south }
    return north
}

# Ring segments and every other shape, by net
foreach net_name {VDD VSS} {
    set shapes($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            lappend shapes($net_name) [list [[$sbox getTechLayer] getName] $rect]
            if {[$sbox getWireShapeType] eq "RING"} {
                set ring($net_name,[side_of $sbox $core]) $rect
            }
        }
    }
}

# Distance of a ring segment from the core edge
proc ring_distance {rect side core} {
    lassign $rect x0 y0 x1 y1
    switch $side {
        west  { return [expr {[$core xMin] - $x1}] }
        east  { return [expr {$x0 - [$core xMax]}] }
        south { return [expr {[$core yMin] - $y1}] }
        north { return [expr {$y0 - [$core yMax]}] }
    }
}

proc overlaps {a b margin} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin &&
                  $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

# A span from the pad towards the core, as a rectangle on the side
proc span_rect {side center width from to} {
    set half [expr {$width / 2}]
    set low  [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    if {$side in {west east}} {
        return [list $low [expr {$center - $half}] $high [expr {$center + $half}]]
    }
    return [list [expr {$center - $half}] $low [expr {$center + $half}] $high]
}

set link_count 0
foreach {pad_master net_name pin_name pin_layer} {
    sg13g2_IOPadVdd VDD vdd TopMetal2
    sg13g2_IOPadVss VSS vss TopMetal1
} {
    set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set net [$block findNet $net_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} {
            continue
        }
        set side [side_of [$inst getBBox] $core]
        set ring_layer [expr {$side in {west east} ? "TopMetal1" : "TopMetal2"}]
        set other_layer [expr {$pin_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
        set own_ring   $ring($net_name,$side)
        set other_ring $ring($other_net,$side)
        set own_is_inner [expr {[ring_distance $own_ring $side $core] <
                                [ring_distance $other_ring $side $core]}]

        # Pin shape nearest the core
        set pin {}
        foreach geometry [[$inst findITerm $pin_name] getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne $pin_layer} {
                continue
            }
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {$pin eq "" || [ring_distance $box $side $core] < [ring_distance $pin $side $core]} {
                set pin $box
            }
        }
        lassign $pin px0 py0 px1 py1

        # Depth coordinates along the link, pad to core
        lassign $own_ring rx0 ry0 rx1 ry1
        lassign $other_ring ox0 oy0 ox1 oy1
        switch $side {
            west  { set pin_far $px0; set own_far $rx1; set other_near $ox0; set step 1 }
            east  { set pin_far $px1; set own_far $rx0; set other_near $ox1; set step -1 }
            south { set pin_far $py0; set own_far $ry1; set other_near $oy0; set step 1 }
            north { set pin_far $py1; set own_far $ry0; set other_near $oy1; set step -1 }
        }
        if {$side in {west east}} {
            set along_low $py0; set along_high $py1
        } else {
            set along_low $px0; set along_high $px1
        }

        # Centres outward from the pin's middle, until a link meets its
        # ring along its whole width and clears the other net by 5 um
        set chosen {}
        set middle [expr {($along_low + $along_high) / 2}]
        set half   [expr {$link_width / 2}]
        for {set offset 0} {$offset <= ($along_high - $along_low) / 2 - $half} {incr offset $dbu} {
            foreach center [list [expr {$middle + $offset}] [expr {$middle - $offset}]] {
                if {$pin_layer ne $ring_layer || !$own_is_inner} {
                    set links [list [list $pin_layer [span_rect $side $center $link_width $pin_far $own_far]]]
                } else {
                    set hop_start [expr {$other_near - $step * $clearance}]
                    set links [list \
                        [list $pin_layer   [span_rect $side $center $link_width $pin_far $hop_start]] \
                        [list $other_layer [span_rect $side $center $link_width \
                                                [expr {$hop_start - $step * $hop_overlap}] $own_far]]]
                }
                if {$side in {west east}} {
                    set clear [expr {$center - $half >= $ry0 && $center + $half <= $ry1}]
                } else {
                    set clear [expr {$center - $half >= $rx0 && $center + $half <= $rx1}]
                }
                foreach link $links {
                    lassign $link layer rect
                    foreach shape $shapes($other_net) {
                        if {[lindex $shape 0] eq $layer && [overlaps $rect [lindex $shape 1] $clearance]} {
                            set clear 0
                        }
                    }
                }
                if {$clear} {
                    set chosen $links
                    break
                }
            }
            if {$chosen ne ""} {
                break
            }
        }
        if {$chosen eq ""} {
            error "no clear path from [$inst getName] to its ring"
        }

        set swire [odb::dbSWire_create $net ROUTED]
        foreach link $chosen {
            lassign $link layer rect
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect STRIPE
        }
        incr link_count
        puts [format "pad link %-4s %-5s %s %s" $net_name $side \
                  [expr {[llength $chosen] > 1 ? "hop" : "direct"}] [$inst getName]]
    }
}
puts "pad links: $link_count"

# Vias where the links meet the rings and each other
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_links -existing
add_pdn_connect -grid pad_links -layers {TopMetal1 TopMetal2}
pdngen

# ----------------------------------------------------------------------
# Vias over the pad ring
# ----------------------------------------------------------------------

# The supply pads and bond pads carry their own TopVia2 arrays. pdngen
# takes their pins into the existing grid and lays a second array over
# those cuts (TV2.a, TV2.b), so every supply via over a pad-ring cell is
# removed. The links reach the pads through their pin metal alone.
set pad_ring_boxes {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] || $type eq "COVER"} {
        set box [$inst getBBox]
        lappend pad_ring_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc pad_ring_vias {block boxes} {
    set found {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                foreach box $boxes {
                    if {[overlaps $rect $box 0]} {
                        lappend found $sbox
                        break
                    }
                }
            }
        }
    }
    return $found
}

set removed 0
foreach sbox [pad_ring_vias $block $pad_ring_boxes] {
    odb::dbSBox_destroy $sbox
    incr removed
}
puts "supply vias removed over the pad ring: $removed"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# TopMetal2 wide-line spacing (TM2.bR), measured on the finished grid
set tm2_rects {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend tm2_rects [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
set wide      [expr {5 * $dbu}]
set parallel  [expr {50 * $dbu}]
set tm2_close 0
set count     [llength $tm2_rects]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $tm2_rects $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $tm2_rects $j] bx0 by0 bx1 by1
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
        set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
        set b_wide [expr {min($bx1 - $bx0, $by1 - $by0) > $wide}]
        if {!($a_wide || $b_wide)} {
            continue
        }
        if {($run_x > $parallel && $gap_y > 0 && $gap_y < $wide) ||
            ($run_y > $parallel && $gap_x > 0 && $gap_x < $wide)} {
            incr tm2_close
            puts "TM2.bR: [lindex $tm2_rects $i] and [lindex $tm2_rects $j]"
        }
    }
}
puts "TopMetal2 lines checked: $count, closer than 5 um beside a wide line: $tm2_close"
if {$tm2_close > 0} {
    error "the grid breaks TM2.bR in $tm2_close places"
}

# No supply via over a pad or bond pad
set left [llength [pad_ring_vias $block $pad_ring_boxes]]
puts "supply vias over pad-ring cells: $left"
if {$left > 0} {
    error "$left supply vias lie over pad-ring cells"
}

# The supply ports sit on the bond pads and reach the grid only through
# the pad cells, so connectivity is traced from the grid itself.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

save_stage 2_floorplan.odb
