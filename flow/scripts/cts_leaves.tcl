# ----------------------------------------------------------------------
# cts_leaves.tcl
# Clock gates and clock taps at the leaves
# ----------------------------------------------------------------------

# Synthesis gives one sg13g2_slgcp_1 to each register enable, and the
# largest drives 177 flops across the core. Each gate is cloned until
# every copy drives one compact cluster within the clock-pin slew limit.
# The group gates of the RTL are left whole: they stand at the root and
# each drives one branch. Sinks that sit on the pclk root net or on a
# group gate's output itself (ungated flops, the macro clock pins and
# the out_clk pad) get a buffer for each cluster. Every sink of a branch
# net is then a leaf gate or a tap.
#
# The leaf load is 22 fF. At 30 fF, 51 flop clock pins behind the gate
# copies reached 162 ps of slew at the typical corner once routed, over
# the limit of 150 ps.

set gate_master     sg13g2_slgcp_1
set group_pattern   [env_or CTS_GROUP_GATES {u_core.u_clock_groups.*}]
set tap_master      [env_or CTS_TAP_BUFFER sg13g2_buf_2]
set out_clk_master  [env_or CTS_OUT_CLK_BUFFER sg13g2_buf_8]
set leaf_sinks      8
set leaf_load_ff    22.0
set sink_pin_ff     3.0
set wire_ff_per_um  0.145
set row_gap_um      150

# ----------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {int($x)}] [expr {int($y)}] $iterm]
}

proc cluster_fits {points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {[llength $points] * $::sink_pin_ff + $span * $::wire_ff_per_um}]
    return [expr {[llength $points] <= $::leaf_sinks && $load <= $::leaf_load_ff}]
}

# Halves across the longer side of the bounding box until each part fits
proc split_points {points {fits cluster_fits}} {
    if {[llength $points] <= 1 || [$fits $points]} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]

    # A group that spans a macro row is cut at the row instead, so that
    # no cluster draws wire across a macro.
    set widest 0
    foreach gap_axis {1 0} {
        set along [lsort -integer -index $gap_axis $points]
        for {set k 1} {$k < [llength $along]} {incr k} {
            set gap [expr {[lindex $along $k $gap_axis] - [lindex $along $k-1 $gap_axis]}]
            if {$gap > $::row_gap_um * [[ord::get_db_block] getDbUnitsPerMicron] && $gap > $widest} {
                set widest $gap
                set sorted $along
                set half $k
            }
        }
    }
    return [concat [split_points [lrange $sorted 0 $half-1] $fits] \
                   [split_points [lrange $sorted $half end] $fits]]
}

proc cluster_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc move_sinks {cluster net} {
    foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------

proc split_gate {gate} {
    set block [ord::get_db_block]
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [sink_point $iterm]
        }
    }
    if {[llength $points] == 0} {
        return 0
    }
    set clusters [split_points $points]
    place_at $gate [cluster_centre [lindex $clusters 0]]

    set count 0
    foreach cluster [lrange $clusters 1 end] {
        incr count
        set name "[$gate getName]_leaf_$count"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_clock]
        [$copy findITerm GCLK] connect $net
        move_sinks $cluster $net
        place_at $copy [cluster_centre $cluster]
    }
    return $count
}

set block [ord::get_db_block]
set gates {}
set group_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
        continue
    }
    if {[string match $group_pattern [$inst getName]]} {
        lappend group_gates $inst
    } else {
        lappend gates $inst
    }
}
set gate_copies 0
foreach gate $gates {
    incr gate_copies [split_gate $gate]
}
puts "clock gates: [llength $group_gates] group gates, [llength $gates] leaf gates from synthesis, $gate_copies copies added"

# ----------------------------------------------------------------------
# Taps on the root net
# ----------------------------------------------------------------------

proc clock_tap {name source_net cluster location {master ""}} {
    if {$master eq ""} {
        set master $::tap_master
    }
    set block [ord::get_db_block]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$tap findITerm A] connect $source_net
    set net [odb::dbNet_create $block ${name}_clock]
    [$tap findITerm X] connect $net
    move_sinks $cluster $net
    place_at $tap $location
    return $tap
}

set root_net [[[port_pad $block pclk] findITerm p2c] getNet]
set dbu      [$block getDbUnitsPerMicron]

# Branch nets: the root and each group gate's output
set branch_nets [list root $root_net]
foreach gate $group_gates {
    if {![regexp {u_gate_([a-z_]+)(?:\\?\[(\d+)\\?\])?} [$gate getName] -> group index]} {
        error "group gate [$gate getName] has no group name"
    }
    if {$index ne ""} {
        append group $index
    }
    if {$group in $branch_nets} {
        error "two group gates for group $group"
    }
    lappend branch_nets $group [[$gate findITerm GCLK] getNet]
}

set out_clk_pin [[port_pad $block out_clk] findITerm c2p]
set flop_count  0
set tap_count   0
set macro_count 0
foreach {branch net} $branch_nets {
    set flop_points {}
    set macro_pins  [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macro_pins [$inst getName] [sink_point $iterm]
        } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend flop_points [sink_point $iterm]
        }
    }

    # Ungated flops
    set count 0
    set clusters [expr {[llength $flop_points] > 0 ? [split_points $flop_points] : {}}]
    foreach cluster $clusters {
        incr count
        clock_tap clock_tap_${branch}_$count $net $cluster [cluster_centre $cluster]
    }
    incr flop_count [llength $flop_points]
    incr tap_count $count

    # Both clock pins of a macro, from a tap just outside its pin edge
    dict for {macro cluster} $macro_pins {
        set box [[$block findInst $macro] getBBox]
        lassign [cluster_centre $cluster] x y
        set offset [expr {4 * $dbu}]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $offset}]
        } else {
            set y [expr {[$box yMax] + $offset}]
        }
        clock_tap ${macro}_clock_tap $net $cluster [list $x $y]
        incr macro_count
    }
}

# out_clk from a tap at the east core edge beside the output registers
lassign [sink_point $out_clk_pin] x y
clock_tap out_clk_tap $root_net [list [list $x $y $out_clk_pin]] \
    [list [expr {[[$block getCoreArea] xMax] - 10 * $dbu}] $y] $out_clk_master

puts "clock taps: $tap_count for $flop_count ungated flops, $macro_count macros, out_clk"
