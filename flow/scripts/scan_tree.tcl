# ----------------------------------------------------------------------
# scan_tree.tcl
# Scan enable buffer tree built by chain
# ----------------------------------------------------------------------

# Repair buffered scan_en as one net of 5,600 sinks, 18 buffers deep in
# places, and every hold delay cell on one branch changed the load and
# the delay of the others. Each chain gets its own branch here, and each
# branch is split by place into leaves of at most eight pins, so that
# hold repair later works on short local nets. Sourced again on a layout
# that already has a tree, the script takes the old one out first.

set block              [ord::get_db_block]
set dbu                [$block getDbUnitsPerMicron]
set core               [$block getCoreArea]
set scan_tree_fanout   8
set scan_tree_leaf     sg13g2_buf_2
set scan_tree_middle   sg13g2_buf_4
set scan_tree_branch   sg13g2_buf_8
set scan_tree_root     sg13g2_buf_16
set scan_tree_count    0
set scan_tree_removed  0

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Buffers and delay cells below the pad are taken out, and their loads
# are returned as sinks
proc scan_tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} {
            set out_net [[$inst findITerm X] getNet]
            lappend sinks {*}[scan_tree_sinks $out_net]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr ::scan_tree_removed
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set scan_enable_net [[[port_pad $block scan_en] findITerm p2c] getNet]
set scan_sinks      [scan_tree_sinks $scan_enable_net]
puts "scan tree: [llength $scan_sinks] scan enable pins"

proc scan_tree_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {int($x)}] [expr {int($y)}] $iterm]
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Each scan flop follows the flop that drives its SCD, through any
# buffers. A flop whose SCD comes from elsewhere starts a chain.
proc scan_tree_previous {inst} {
    set net [[$inst findITerm SCD] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set previous [$driver getInst]
        if {[$previous findITerm SCD] ne "NULL"} {
            return $previous
        }
        if {![string match sg13g2_buf_* [[$previous getMaster] getName]]} {
            return NULL
        }
        set net [[$previous findITerm A] getNet]
    }
    return NULL
}

set next_flop [dict create]
set heads {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
        continue
    }
    set previous [scan_tree_previous $inst]
    if {$previous eq "NULL"} {
        lappend heads $inst
    } else {
        dict set next_flop [$previous getName] $inst
    }
}

set chain_of [dict create]
set chain 0
foreach head $heads {
    set inst $head
    while {1} {
        dict set chain_of [$inst getName] $chain
        if {![dict exists $next_flop [$inst getName]]} {
            break
        }
        set inst [dict get $next_flop [$inst getName]]
    }
    incr chain
}
set chain_count $chain
puts "scan tree: $chain_count chains"

# Chain regions as their flops' height range
for {set k 0} {$k < $chain_count} {incr k} {
    set chain_pins($k) {}
    set chain_low($k)  [$core yMax]
    set chain_high($k) [$core yMin]
}
set others {}
foreach iterm $scan_sinks {
    set point [scan_tree_point $iterm]
    set name  [[$iterm getInst] getName]
    if {[dict exists $chain_of $name]} {
        set k [dict get $chain_of $name]
        lappend chain_pins($k) $point
        set chain_low($k)  [expr {min($chain_low($k), [lindex $point 1])}]
        set chain_high($k) [expr {max($chain_high($k), [lindex $point 1])}]
    } else {
        lappend others $point
    }
}

# Clock gates and other pins join the chain whose region is nearest
foreach point $others {
    set y [lindex $point 1]
    set best 0
    set best_distance 1e30
    for {set k 0} {$k < $chain_count} {incr k} {
        set distance [expr {$y < $chain_low($k) ? $chain_low($k) - $y :
                            ($y > $chain_high($k) ? $y - $chain_high($k) : 0)}]
        if {$distance < $best_distance} {
            set best $k
            set best_distance $distance
        }
    }
    lappend chain_pins($best) $point
}

# ----------------------------------------------------------------------
# Tree building
# ----------------------------------------------------------------------

# Points into count groups of at most fanout each, halving across the
# longer side of the bounding box
proc scan_tree_split {points count} {
    global scan_tree_fanout
    if {$count <= 1} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set total  [llength $points]
    set first  [expr {$count / 2}]
    set cut    [expr {int(round($total * $first / double($count)))}]
    set cut    [expr {max($cut, $total - $scan_tree_fanout * ($count - $first))}]
    set cut    [expr {min($cut, $scan_tree_fanout * $first)}]
    return [concat [scan_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [scan_tree_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# One buffer at the centre of the points drives them all
proc scan_tree_buffer {points master} {
    global block core scan_tree_count
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    incr scan_tree_count
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_enable_buffer_$scan_tree_count]
    set net  [odb::dbNet_create $block scan_enable_$scan_tree_count]
    foreach point $points {
        set iterm [lindex $point 2]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    [$cell findITerm X] connect $net

    set width  [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set left   [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    set bottom [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
    $cell setLocation $left $bottom
    $cell setPlacementStatus PLACED
    return [list $x $y [$cell findITerm A]]
}

# Levels of buffers until at most fanout points are left
proc scan_tree_levels {points master} {
    global scan_tree_fanout
    set count [expr {([llength $points] + $scan_tree_fanout - 1) / $scan_tree_fanout}]
    set next {}
    foreach group [scan_tree_split $points $count] {
        lappend next [scan_tree_buffer $group $master]
    }
    return $next
}

# ----------------------------------------------------------------------
# Branches and root
# ----------------------------------------------------------------------

set branch_points {}
set depths {}
for {set k 0} {$k < $chain_count} {incr k} {
    if {[llength $chain_pins($k)] == 0} {
        continue
    }
    set points [scan_tree_levels $chain_pins($k) $scan_tree_leaf]
    set depth 1
    while {[llength $points] > $scan_tree_fanout} {
        set points [scan_tree_levels $points $scan_tree_middle]
        incr depth
    }
    lappend branch_points [scan_tree_buffer $points $scan_tree_branch]
    lappend depths [expr {$depth + 1}]
    puts [format "scan tree: chain %d, %5d pins, %d levels" $k [llength $chain_pins($k)] [expr {$depth + 1}]]
}
while {[llength $branch_points] > $scan_tree_fanout} {
    set branch_points [scan_tree_levels $branch_points $scan_tree_branch]
}

set root_point [scan_tree_buffer $branch_points $scan_tree_root]
[lindex $root_point 2] connect $scan_enable_net
puts "scan tree: $scan_tree_count buffers, $scan_tree_removed taken out, branches [join $depths /] levels deep below the root"
