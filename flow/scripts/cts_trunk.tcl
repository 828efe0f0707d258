# ----------------------------------------------------------------------
# cts_trunk.tcl
# Planned pclk trunk and region drivers
# ----------------------------------------------------------------------

# The tree builder's own topology over the whole core sent some leaves
# through branches a millimetre away, about 1.5 ns late. The trunk and
# the spokes to the regions are placed here instead, and the builder
# only makes the tree inside each region.

set trunk_master   [[ord::get_db] findMaster [env_or CTS_TRUNK_BUFFER sg13g2_buf_16]]
set stage_um       [env_or CTS_STAGE_DISTANCE 400]
set leaf_master    [[ord::get_db] findMaster [env_or CTS_LEAF_BUFFER sg13g2_buf_8]]
set region_sinks   64
set fanout         8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {22 * $dbu}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

# ----------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------

# A point inside a macro or its halo moves to the nearer of the macro's
# upper and lower edges, since the channels run east and west.
proc legal_point {x y} {
    foreach box $::macro_boxes {
        if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo &&
            $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $::halo}]
            } else {
                set y [expr {[$box yMax] + $::halo}]
            }
        }
    }
    set x [expr {max([$::core xMin], min([$::core xMax] - 20 * $::dbu, $x))}]
    set y [expr {max([$::core yMin], min([$::core yMax] - 5 * $::dbu, $y))}]
    return [list [expr {int($x)}] [expr {int($y)}]]
}

proc trunk_buffer {name input_net x y {master ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm X] connect $net
    place_at $buffer [legal_point $x $y]
    return $net
}

# Buffers every so often along an east-west then north-south path,
# a given number of stages from start to end
proc buffer_chain {name input_net from to stages} {
    lassign $from x0 y0
    lassign $to x1 y1
    set horizontal [expr {abs($x1 - $x0)}]
    set length [expr {$horizontal + abs($y1 - $y0)}]
    set net $input_net
    for {set k 1} {$k <= $stages} {incr k} {
        set along [expr {$length * $k / double($stages)}]
        if {$along <= $horizontal} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
        }
        set net [trunk_buffer ${name}_$k $net $x $y]
    }
    return $net
}

# ----------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------

# The root sits at the middle of the upper bank channel, the gap between
# macro rows nearest above the core centre.
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set edges {}
foreach box $macro_boxes {
    if {[$box xMin] <= $root_x && [$box xMax] >= $root_x} {
        lappend edges [list [$box yMin] [$box yMax]]
    }
}
set edges [lsort -integer -index 0 $edges]
set root_y $centre_y
set best_gap -1
for {set k 0} {$k < [llength $edges] - 1} {incr k} {
    set low  [lindex $edges $k 1]
    set high [lindex $edges $k+1 0]
    if {$high - $low > 100 * $dbu && $low >= $centre_y} {
        set root_y [expr {($low + $high) / 2}]
        break
    }
}
puts [format "clock root at %.0f %.0f um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

proc region_fits {points} {
    return [expr {[llength $points] <= $::region_sinks}]
}

proc leaf_fits {points} {
    return [expr {[llength $points] <= $::fanout}]
}

proc nearest_point {points} {
    lassign [cluster_centre $points] cx cy
    set nearest [lindex $points 0]
    foreach point $points {
        if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <
            abs([lindex $nearest 0] - $cx) + abs([lindex $nearest 1] - $cy)} {
            set nearest $point
        }
    }
    return [lrange $nearest 0 1]
}

set leaf_points {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend leaf_points [sink_point $iterm]
    }
}
set regions [split_points $leaf_points region_fits]

# Region drivers and leaf buffers stand on the sink nearest the centre
# of what they drive, which is always a legal spot.
set drivers {}
foreach region $regions {
    lappend drivers [concat [nearest_point $region] [list $region]]
}

# Every spoke gets the stage count of the longest, so that the regions
# are reached through the same number of buffers.
set stages 1
foreach driver $drivers {
    lassign $driver x y
    set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
    set stages [expr {max($stages, int(ceil($length / $stage_um)))}]
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

lassign [sink_point [[port_pad $block pclk] findITerm p2c]] pad_x pad_y
set trunk_length [expr {(abs($root_x - $pad_x) + abs($root_y - $pad_y)) / double($dbu)}]
set trunk_stages [expr {max(1, int(ceil($trunk_length / $stage_um)))}]

# The trunk leaves the pad, climbs to the channel at the west core edge
# and runs east along it.
set entry [list [expr {[$core xMin] + 5 * $dbu}] $root_y]
set trunk_net [trunk_buffer clock_trunk_0 $root_net {*}$entry]
set trunk_net [buffer_chain clock_trunk $trunk_net $entry [list $root_x $root_y] $trunk_stages]

# Splitters at the root keep each buffer within the fanout limit
set splitter_count [expr {int(ceil([llength $drivers] / double($fanout)))}]
set splitters {}
for {set k 0} {$k < $splitter_count} {incr k} {
    lappend splitters [trunk_buffer clock_root_$k $trunk_net $root_x $root_y]
}

# ----------------------------------------------------------------------
# Spokes and leaf buffers
# ----------------------------------------------------------------------

set leaf_count 0
set k 0
foreach driver $drivers {
    lassign $driver x y region
    set source [lindex $splitters [expr {$k / $fanout}]]
    set region_net [buffer_chain clock_region_$k $source [list $root_x $root_y] [list $x $y] $stages]
    set j 0
    foreach cluster [split_points $region leaf_fits] {
        set net [trunk_buffer clock_region_${k}_leaf_$j $region_net {*}[nearest_point $cluster] $leaf_master]
        move_sinks $cluster $net
        incr j
        incr leaf_count
    }
    incr k
}

puts "clock trunk: $trunk_stages stages to the root, [llength $drivers] regions at $stages stages, $leaf_count leaf buffers"
