# ----------------------------------------------------------------------
# cts_trunk.tcl
# Planned pclk trunk and region drivers
# ----------------------------------------------------------------------

# The tree builder's own topology over the whole core sent some leaves
# through branches a millimetre away, about 1.5 ns late. The trunk and
# the spokes to the regions are placed here instead, and the builder
# only makes the tree inside each region.

set trunk_master   [[ord::get_db] findMaster [env_or CTS_TRUNK_BUFFER sg13g2_buf_16]]
# Stages stand 700 um apart. Wire delay over such a span is a few
# picoseconds, so the buffer count sets the insertion delay: at 400 um the
# group gate and its driver put the latest sink at 3.71 ns, at 700 um at
# 3.48 ns (placement estimate).
set stage_um       [env_or CTS_STAGE_DISTANCE 700]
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
# upper and lower edges, since the channels run east and west. A stage of
# a chain moves to the edge on the way to the chain's end instead: in the
# first grouped trial two stages of a leg that crossed a bank row both
# moved back to the row's upper edge and left one span of 830 um.
proc legal_point {x y {toward ""}} {
    foreach box $::macro_boxes {
        if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo &&
            $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
            if {$toward ne ""} {
                set lower [expr {[lindex $toward 1] < $y}]
            } else {
                set lower [expr {$y - [$box yMin] < [$box yMax] - $y}]
            }
            if {$lower} {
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

proc trunk_buffer {name input_net x y {master ""} {toward ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm X] connect $net
    place_at $buffer [legal_point $x $y $toward]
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
        set net [trunk_buffer ${name}_$k $net $x $y "" $to]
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

proc leaf_fits {points} {
    return [expr {[llength $points] <= $::fanout}]
}

# A region is also split where its leaves would exceed the fanout limit.
# Uneven halving at macro rows gave one region of run 15 ten leaves.
proc region_fits {points} {
    if {[llength $points] > $::region_sinks} {
        return 0
    }
    return [expr {[llength [split_points $points leaf_fits]] <= $::fanout}]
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

proc distance_um {from to} {
    return [expr {(abs([lindex $from 0] - [lindex $to 0]) +
                   abs([lindex $from 1] - [lindex $to 1])) / double($::dbu)}]
}

proc stage_count {from to} {
    return [expr {max(1, int(ceil([distance_um $from $to] / $::stage_um)))}]
}

# The out_clk tap and the SPI clock mux get spokes of their own. Each
# group gate heads a branch of its own, and the rest of the root net's
# sinks form the always branch.
set out_clk_tap [$block findInst out_clk_tap]
set clock_mux   [$block findInst u_core.u_clock_mux.u_cell]
set mux_pin     NULL
set branches    [dict create]
set always_points {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $out_clk_tap || $inst in $group_gates} {
        continue
    }
    if {$inst eq $clock_mux} {
        set mux_pin $iterm
        continue
    }
    lappend always_points [sink_point $iterm]
}
if {$mux_pin eq "NULL"} {
    error "the SPI clock mux takes no pclk from the root net"
}
if {[llength $always_points] > 0} {
    dict set branches always [list NULL $always_points]
}
foreach {branch net} [lrange $branch_nets 2 end] {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [sink_point $iterm]
        }
    }
    set gate [lindex $group_gates [expr {[lsearch -exact $branch_nets $branch] / 2 - 1}]]
    dict set branches $branch [list $gate $points]
}

# ----------------------------------------------------------------------
# Branch plans
# ----------------------------------------------------------------------

# A branch splits its regions into compact parts of no more than the
# branch fanout, and a hub buffer on the way to each part is shared by
# its regions. Each region ends on a leg of its own, and the legs are given
# stages so that every region of every branch is reached through the
# same number of buffers.
set branch_fanout [env_or CTS_BRANCH_FANOUT 6]

proc branch_plan {drivers from depth} {
    if {[llength $drivers] <= $::branch_fanout} {
        set legs {}
        foreach driver $drivers {
            lappend legs [list leg $driver $from $depth]
        }
        return $legs
    }
    set parts [split_points $drivers branch_fits]
    if {[llength $parts] > $::branch_fanout} {
        set xs [lmap driver $drivers {lindex $driver 0}]
        set ys [lmap driver $drivers {lindex $driver 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $drivers]
        set half [expr {[llength $sorted] / 2}]
        set parts [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
    }
    set nodes {}
    foreach part $parts {
        set hub [toward $from [nearest_point $part] [expr {$::stage_um * $::dbu}]]
        lappend nodes [list hub $hub $from 1 [branch_plan $part $hub [expr {$depth + 1}]]]
    }
    return $nodes
}

# A hub stands one stage from its parent on the way to its part, east
# or west first as the chains run, so that sharing adds no stage.
proc toward {from to reach} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    if {$dx + abs($y1 - $y0) <= $reach} {
        return [list $x1 $y1]
    }
    if {$dx >= $reach} {
        return [list [expr {int($x0 + ($x1 > $x0 ? 1 : -1) * $reach)}] $y0]
    }
    return [list $x1 [expr {int($y0 + ($y1 > $y0 ? 1 : -1) * ($reach - $dx))}]]
}

proc branch_fits {drivers} {
    return [expr {[llength $drivers] <= $::branch_fanout}]
}

proc plan_depth {nodes} {
    set deepest 0
    foreach node $nodes {
        if {[lindex $node 0] eq "leg"} {
            lassign $node kind driver from depth
            set deepest [expr {max($deepest, $depth + [stage_count $from [lrange $driver 0 1]])}]
        } else {
            set deepest [expr {max($deepest, [plan_depth [lindex $node 4]])}]
        }
    }
    return $deepest
}

# Group gate and its driver, or the always branch's two matching
# buffers, stand at the root ahead of the plan.
set head_stages 2
set plans [dict create]
set deepest 0
dict for {branch entry} $branches {
    lassign $entry gate points
    set drivers {}
    foreach region [split_points $points region_fits] {
        lappend drivers [concat [nearest_point $region] [list $region]]
    }
    set plan [branch_plan $drivers [list $root_x $root_y] $head_stages]
    dict set plans $branch $plan
    set deepest [expr {max($deepest, [plan_depth $plan])}]
}
set stages $deepest

# ----------------------------------------------------------------------
# Buffer sizing
# ----------------------------------------------------------------------

# Each branch buffer is sized to the wire and pins that it drives. Only
# the trunk and hubs with long legs come out as sg13g2_buf_16.
set branch_wire_ff_per_um 0.2
set branch_pin_ff         8.0

proc size_buffer {buffer} {
    set net [[$buffer findITerm X] getNet]
    lassign [sink_point [$buffer findITerm X]] x0 y0
    set wire 0.0
    set pins 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr pins
        set wire [expr {$wire + [distance_um [list $x0 $y0] [sink_point $iterm]]}]
    }
    set load [expr {$wire * $::branch_wire_ff_per_um + $pins * $::branch_pin_ff}]
    if {$load <= 40.0} {
        set master sg13g2_buf_4
    } elseif {$load <= 100.0} {
        set master sg13g2_buf_8
    } else {
        set master sg13g2_buf_16
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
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

# Splitters at the root keep each buffer within the fanout limit, with
# two places on the last for the out_clk and SPI clock mux spokes
set splitter_count [expr {int(ceil(([dict size $branches] + 2) / double($fanout)))}]
set splitters {}
for {set k 0} {$k < $splitter_count} {incr k} {
    lappend splitters [trunk_buffer clock_root_$k $trunk_net $root_x $root_y]
}

# ----------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------

set region_count 0
set leaf_count   0
set sized        {}
set region_stages [dict create]

proc build_nodes {branch nodes net} {
    foreach node $nodes {
        if {[lindex $node 0] eq "hub"} {
            lassign $node kind hub from count children
            set name clock_${branch}_hub_[incr ::hub_count]
            set hub_net [buffer_chain $name $net $from $hub $count]
            for {set k 1} {$k <= $count} {incr k} {
                lappend ::sized [[ord::get_db_block] findInst ${name}_$k]
            }
            build_nodes $branch $children $hub_net
            continue
        }

        # Legs take the stages left to the common depth
        lassign $node kind driver from depth
        lassign $driver x y region
        set n $::region_count
        set count [expr {$::stages - $depth}]
        set region_net [buffer_chain clock_region_$n $net $from [list $x $y] $count]
        dict set ::region_stages $n $count
        for {set k 1} {$k <= $count} {incr k} {
            lappend ::sized [[ord::get_db_block] findInst clock_region_${n}_$k]
        }
        set j 0
        foreach cluster [split_points $region leaf_fits] {
            set leaf_net [trunk_buffer clock_region_${n}_leaf_$j $region_net {*}[nearest_point $cluster] $::leaf_master]
            move_sinks $cluster $leaf_net
            incr j
            incr ::leaf_count
        }
        incr ::region_count
    }
}

set hub_count 0
set k 0
dict for {branch entry} $branches {
    lassign $entry gate points
    set source [lindex $splitters [expr {$k / $fanout}]]
    if {$gate eq "NULL"} {
        set head_net [trunk_buffer clock_${branch}_match $source $root_x $root_y $leaf_master]
    } else {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $source
        place_at $gate [legal_point $root_x $root_y]
        set head_net [[$gate findITerm GCLK] getNet]
    }
    set head_net [trunk_buffer clock_${branch}_driver $head_net $root_x $root_y $leaf_master]
    lappend sized [$block findInst clock_${branch}_driver]
    build_nodes $branch [dict get $plans $branch] $head_net
    incr k
}
foreach buffer $sized {
    size_buffer $buffer
}

# The out_clk spoke has the stage count of its own length and no balance,
# so the pad leads the output registers, which sit behind the longest
# branches' delay and their clock gates.
set out_clk_pin [$out_clk_tap findITerm A]
lassign [sink_point $out_clk_pin] x y
set out_clk_length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
set out_clk_stages [expr {max(1, int(ceil($out_clk_length / $stage_um)))}]
set out_clk_net [buffer_chain clock_out_clk [lindex $splitters end] [list $root_x $root_y] [list $x $y] $out_clk_stages]
$out_clk_pin disconnect
$out_clk_pin connect $out_clk_net

# In shift mode the SPI flops take pclk through the clock mux and the
# builder's branch behind it, about 1 ns more than a region's leaves. In
# run 15 that put them 1.52 ns from the mean of all registers, over the
# port skew limit of 1.2 ns. The mux therefore takes pclk from a spoke of
# its own length, without the region and leaf stages.
lassign [sink_point $mux_pin] x y
set mux_length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
set mux_stages [expr {max(1, int(ceil($mux_length / $stage_um)))}]
set mux_net [buffer_chain clock_spi_mux [lindex $splitters end] [list $root_x $root_y] [list $x $y] $mux_stages]
$mux_pin disconnect
$mux_pin connect $mux_net

puts "clock trunk: $trunk_stages stages to the root, [dict size $branches] branches, $hub_count hubs, $region_count regions at $stages stages, $leaf_count leaf buffers"
puts "SPI clock mux: $mux_stages stages from the root"

# ----------------------------------------------------------------------
# Spoke balancing
# ----------------------------------------------------------------------

# Regions beside the root are reached over short hops and arrive up to
# half a nanosecond ahead of those beyond the bank rows with the same
# stage count. Once clocks propagate, the inner stages of each early
# spoke are stepped down a ladder of weaker buffers and delay cells, one
# step a region and pass, until its latest sink comes within the margin
# of the latest sink of the whole tree. Parasitics are estimated again
# after every pass, since a swap left unestimated reads up to 2 ns early.

set spoke_ladder   {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balance_margin [env_or CTS_BALANCE_MARGIN 0.05]

# A stage steps only to a cell that can drive its net. In the first trial
# of the grouped tree a buf_1 took a 700 um leg: 385 fF once routed, 2.4 ns
# of slew and 1.5 ns of delay that the placement estimate had not shown.
# Loads count routed wire at 0.25 fF/um, and each cell's ceiling is below.
set ladder_load_ff {
    sg13g2_buf_16        1e9
    sg13g2_buf_8         200
    sg13g2_buf_4         100
    sg13g2_buf_2         50
    sg13g2_buf_1         25
    sg13g2_dlygate4sd1_1 15
    sg13g2_dlygate4sd2_1 15
    sg13g2_dlygate4sd3_1 15
}

proc stage_load {inst} {
    set output [$inst findITerm X]
    lassign [sink_point $output] x0 y0
    set load 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [expr {$load + 8.0 + 0.25 * [distance_um [list $x0 $y0] [sink_point $iterm]]}]
        }
    }
    return $load
}

proc ladder_fits {inst level} {
    return [expr {[stage_load $inst] <= [dict get $::ladder_load_ff [lindex $::spoke_ladder $level]]}]
}

# A region whose legs can step no further gets a delay cell ahead of its
# first stage, beside it, where it drives that stage's input alone.
proc add_delay_slot {region} {
    set block [ord::get_db_block]
    set first [$block findInst clock_region_${region}_1]
    set input [$first findITerm A]
    set slot [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] clock_region_${region}_0]
    set net [odb::dbNet_create $block clock_region_${region}_0_clock]
    [$slot findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$slot findITerm X] connect $net
    lassign [$first getLocation] x y
    place_at $slot [list $x $y]
    return $slot
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Sink clock pins grouped by the region whose spoke feeds them
proc region_sinks {} {
    set groups [dict create]
    set pins [all_registers -edge_triggered -clock_pins]
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        for {set hop 0} {$hop < 8 && $iterm ne "NULL"} {incr hop} {
            set driver [clock_driver $iterm]
            if {$driver eq "NULL"} {
                break
            }
            if {[regexp {^clock_region_(\d+)_} [$driver getName] -> region]} {
                dict lappend groups $region $pin
                break
            }
            set iterm [clock_input $driver]
        }
    }
    return $groups
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc balance_spokes {} {
    set block  [ord::get_db_block]
    set groups [region_sinks]
    set tree_latest 0.0
    dict for {region pins} $groups {
        set tree_latest [expr {max($tree_latest, [latest_arrival $pins])}]
    }
    set open [dict keys $groups]
    set steps [dict create]
    set blocked [dict create]
    set changes 0

    for {set pass 1} {$pass <= 40 && [llength $open] > 0} {incr pass} {
        set stepped {}
        foreach region $open {
            if {[latest_arrival [dict get $groups $region]] > $tree_latest - $::balance_margin} {
                continue
            }

            # Step the inner stage that stands lowest on the ladder
            set choice ""
            for {set k 0} {$k < [dict get $::region_stages $region]} {incr k} {
                set stage [$block findInst clock_region_${region}_$k]
                if {$stage eq "NULL" || [dict exists $blocked $region,$k]} {
                    continue
                }
                set level [lsearch $::spoke_ladder [[$stage getMaster] getName]]
                if {$level >= 0 && $level < [llength $::spoke_ladder] - 1 &&
                    [ladder_fits $stage [expr {$level + 1}]] &&
                    ($choice eq "" || $level < [lindex $choice 1])} {
                    set choice [list $k $level]
                }
            }
            if {$choice eq "" && [$block findInst clock_region_${region}_0] eq "NULL"} {
                set slot [add_delay_slot $region]
                dict set steps $region [list $slot sg13g2_buf_4 0]
                lappend stepped $region
                continue
            }
            if {$choice eq ""} {
                continue
            }
            lassign $choice k level
            set buffer [$block findInst clock_region_${region}_$k]
            $buffer swapMaster [[ord::get_db] findMaster [lindex $::spoke_ladder $level+1]]
            dict set steps $region [list $buffer [lindex $::spoke_ladder $level] $k]
            lappend stepped $region
        }
        if {[llength $stepped] == 0} {
            break
        }
        estimate_parasitics -placement

        # A step that overshoots is taken back, and that stage stays where
        # it is while the region's other stages may still step
        set overshot 0
        foreach region $stepped {
            if {[latest_arrival [dict get $groups $region]] > $tree_latest} {
                lassign [dict get $steps $region] buffer previous k
                $buffer swapMaster [[ord::get_db] findMaster $previous]
                dict set blocked $region,$k 1
                incr overshot
            } else {
                incr changes
            }
        }
        set open $stepped
        if {$overshot > 0} {
            estimate_parasitics -placement
        }
    }

    # Regions that the ladder could not bring up
    dict for {region pins} $groups {
        set arrival [latest_arrival $pins]
        if {$arrival < $tree_latest - 2 * $::balance_margin} {
            set masters {}
            for {set k 0} {$k <= [dict get $::region_stages $region]} {incr k} {
                set stage [$block findInst clock_region_${region}_$k]
                if {$stage ne "NULL"} {
                    lappend masters [[$stage getMaster] getName]
                }
            }
            puts [format "spoke balance: region %d early at %.3f ns, stages %s" $region $arrival $masters]
        }
    }

    set earliest 1e9
    set latest 0.0
    dict for {region pins} $groups {
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            set earliest [expr {min($earliest, $arrival)}]
            set latest   [expr {max($latest, $arrival)}]
        }
    }
    puts [format "spoke balance: %d steps, sinks %.3f to %.3f ns against %.3f ns" \
              $changes $earliest $latest $tree_latest]
    return $tree_latest
}

# ----------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------

# out_clk must reach its pad a few hundred picoseconds ahead of the
# output registers' clocks, or out_data misses hold at the board. The
# fast corner needs about twice the slow corner's lead, because the data
# pads fall faster than the clock pad rises there. The tap moves up its
# spoke one stage at a time until the slow lead is reached.

proc output_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^out_(data\[\d+\]|valid)$} [$bterm getName]]} {
            continue
        }
        set iterm [[port_pad $block [$bterm getName]] findITerm c2p]
        for {set hop 0} {$hop < 8 && $iterm ne "NULL"} {incr hop} {
            set driver [clock_driver $iterm]
            if {$driver eq "NULL"} {
                break
            }
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend registers [$driver findITerm CLK]
                break
            }
            set iterm [$driver findITerm A]
        }
    }
    return $registers
}

proc db_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc place_out_clk_tap {lead} {
    set block [ord::get_db_block]
    set tap_pin [[$block findInst out_clk_tap] findITerm A]
    set pad_pin [[port_pad $block out_clk] findITerm c2p]
    set registers [output_registers]
    set earliest 1e9
    foreach iterm $registers {
        set earliest [expr {min($earliest, [db_arrival $iterm])}]
    }

    set stage_net [$tap_pin getNet]
    for {set k [expr {$::out_clk_stages - 1}]} {$k >= 1} {incr k -1} {
        if {$earliest - [db_arrival $pad_pin] >= $lead} {
            break
        }
        set stage_net [[[$block findInst clock_out_clk_$k] findITerm X] getNet]
        $tap_pin disconnect
        $tap_pin connect $stage_net
        estimate_parasitics -placement
    }
    puts [format "out_clk: tap on %s, pad input %.3f ns, earliest of %d output registers %.3f ns" \
              [$stage_net getName] [db_arrival $pad_pin] [llength $registers] $earliest]
}

# ----------------------------------------------------------------------
# SPI clock mux in shift mode
# ----------------------------------------------------------------------

# In shift mode the SPI flops take pclk through the clock mux and the
# builder's branch behind it. Run 18 had them late enough that scan_en
# missed hold at their scan enables. With the select held to pclk for
# the measurement alone, the mux input moves up its spoke while the SPI
# flops arrive late, or the spoke steps down the ladder while they arrive
# early, until their latest sink is within the margin of the tree's.

proc mux_sinks {} {
    set block [ord::get_db_block]
    set mux [$block findInst u_core.u_clock_mux.u_cell]
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        for {set hop 0} {$hop < 12 && $iterm ne "NULL"} {incr hop} {
            set driver [clock_driver $iterm]
            if {$driver eq "NULL"} {
                break
            }
            if {$driver eq $mux} {
                lappend pins $pin
                break
            }
            set iterm [clock_input $driver]
        }
    }
    if {[llength $pins] == 0} {
        error "SPI clock mux: no register found behind the mux"
    }
    return $pins
}

proc balance_spi_mux {tree_latest margin} {
    set block [ord::get_db_block]
    set select [get_pins u_core.u_clock_mux.u_cell/S]
    set_case_analysis 1 $select
    set sinks [mux_sinks]
    set mux_pin [[$block findInst u_core.u_clock_mux.u_cell] findITerm A1]
    set moves 0

    # Late: take pclk from an earlier stage of the spoke
    for {set k [expr {$::mux_stages - 1}]} {$k >= 1} {incr k -1} {
        if {[latest_arrival $sinks] <= $tree_latest} {
            break
        }
        $mux_pin disconnect
        $mux_pin connect [[[$block findInst clock_spi_mux_$k] findITerm X] getNet]
        estimate_parasitics -placement
        incr moves
    }

    # Stages beyond the new tap drive nothing
    for {set k $::mux_stages} {$k >= 1} {incr k -1} {
        set buffer [$block findInst clock_spi_mux_$k]
        set net [[$buffer findITerm X] getNet]
        if {$net eq [$mux_pin getNet]} {
            break
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement

    # Early: step the spoke's stages down the ladder
    for {set pass 1} {$pass <= 12 && [latest_arrival $sinks] < $tree_latest - $margin} {incr pass} {
        set stepped 0
        for {set k 1} {$k <= $::mux_stages && !$stepped} {incr k} {
            set buffer [$block findInst clock_spi_mux_$k]
            if {$buffer eq "NULL"} {
                break
            }
            set level [lsearch $::spoke_ladder [[$buffer getMaster] getName]]
            if {$level >= 0 && $level < [llength $::spoke_ladder] - 1 && [ladder_fits $buffer [expr {$level + 1}]]} {
                set previous [lindex $::spoke_ladder $level]
                $buffer swapMaster [[ord::get_db] findMaster [lindex $::spoke_ladder $level+1]]
                estimate_parasitics -placement
                if {[latest_arrival $sinks] > $tree_latest} {
                    $buffer swapMaster [[ord::get_db] findMaster $previous]
                    estimate_parasitics -placement
                    continue
                }
                set stepped 1
                incr moves
            }
        }
        if {!$stepped} {
            break
        }
    }

    # Still early: a delay cell beside the mux drives its pclk input alone
    set slot_ladder {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    if {[latest_arrival $sinks] < $tree_latest - $margin} {
        set slot [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $slot_ladder 0]] clock_spi_mux_0]
        set net [odb::dbNet_create $block clock_spi_mux_0_clock]
        [$slot findITerm A] connect [$mux_pin getNet]
        $mux_pin disconnect
        $mux_pin connect $net
        [$slot findITerm X] connect $net
        place_at $slot [[$block findInst u_core.u_clock_mux.u_cell] getLocation]
        estimate_parasitics -placement
        incr moves
        if {[latest_arrival $sinks] > $tree_latest} {
            $slot swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
            estimate_parasitics -placement
        }
        foreach master [lrange $slot_ladder 1 end] {
            if {[latest_arrival $sinks] >= $tree_latest - $margin} {
                break
            }
            set previous [[$slot getMaster] getName]
            $slot swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            if {[latest_arrival $sinks] > $tree_latest} {
                $slot swapMaster [[ord::get_db] findMaster $previous]
                estimate_parasitics -placement
                break
            }
            incr moves
        }
    }

    set latest [latest_arrival $sinks]
    unset_case_analysis $select
    puts [format "SPI clock mux: %d changes, %d SPI flops latest %.3f ns against %.3f ns" \
              $moves [llength $sinks] $latest $tree_latest]
}
