# ----------------------------------------------------------------------
# 2_1_floorplan.tcl
# Die, core rows and pad ring from the netlist
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

# The synthesized database, or a netlist named in NETLIST
read_slow_liberty
if {[env_or NETLIST ""] ne ""} {
    read_views
    read_verilog $::env(NETLIST)
    link_design keta_sfp
} else {
    read_db $::results_dir/1_synth.odb
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------

# Only the buffers ABC left are on the netlist at this point, so the
# argument-free form of remove_buffers is safe here and nowhere later.
if {[env_or REMOVE_ABC_BUFFERS 0]} {
    remove_buffers
}

# ----------------------------------------------------------------------
# Pad ring data
# ----------------------------------------------------------------------

# Sides in row order (west and east bottom to top, north and south west
# to east). Each group spreads its pads over its share of the row. Core
# supply pads stay off the row ends, where a straight link from the pad
# would pass beside the core ring instead of meeting it.
set pad_plan {
    IO_WEST {
        {0.0 0.5 {IOVSS VSS VDD pix_valid pix_sof IOVDD VDD VSS}}
        {0.5 1.0 {pclk pix_a[0] pix_a[1] pix_a[2] pix_a[3] pix_a[4] pix_a[5]
                  pix_a[6] pix_a[7] pix_a[8] pix_a[9] pix_a[10] pix_a[11]
                  pix_a[12] pix_a[13]}}
    }
    IO_NORTH {
        {0.0 0.5 {pix_b[0] pix_b[1] pix_b[2] pix_b[3] pix_b[4] pix_b[5]
                  pix_b[6] pix_b[7] pix_b[8] pix_b[9] pix_b[10] pix_b[11]
                  pix_b[12] pix_b[13]}}
        {0.5 1.0 {IOVDD VDD VSS IOVSS}}
    }
    IO_EAST {
        {0.0 1.0 {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4]
                  out_data[5] out_data[6] out_data[7] IOVDD out_data[8]
                  out_data[9] out_data[10] out_data[11] out_data[12] VDD
                  out_valid out_clk VSS out_data[13] out_data[14] out_data[15]
                  out_data[16] out_data[17] IOVSS out_data[18] out_data[19]
                  out_data[20] out_data[21] out_data[22] out_data[23]
                  out_data[24] out_data[25]}}
    }
    IO_SOUTH {
        {0.0 1.0 {IOVSS spi_sck spi_cs_n spi_mosi spi_miso VDD VSS rst_n
                  test_mode scan_en VSS VDD mbist_done mbist_fail IOVDD}}
    }
}

set supply_masters {
    VDD   sg13g2_IOPadVdd
    VSS   sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}

# Supply pads break the kit's rules where they abut another pad, so
# every one keeps this much I/O filler on both sides.
set supply_gap 5

# Signal pads by the port on their pad pin
set pad_of_port [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "PAD" || [string match sg13g2_IOPad* [$master getName]]} {
            dict set pad_of_port [$bterm getName] [[$iterm getInst] getName]
        }
    }
}

# Supply pads by master, taken in name order. A pad whose name ends in
# its side's letter and a number (u_pad_vdd_w0) goes to that side.
set supply_pool [dict create]
foreach {kind master_name} $supply_masters {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    dict set supply_pool $kind [lsort -dictionary $names]
}

# Resolve every token to an instance and check that none is left over
set planned_count 0
dict for {row groups} $pad_plan {
    foreach group $groups {
        foreach token [lindex $group 2] {
            incr planned_count
            if {[dict exists $supply_pool $token]} {
                set names [dict get $supply_pool $token]
                if {[llength $names] == 0} {
                    error "pad plan wants another $token pad than the netlist has"
                }
                set side_letter [string tolower [string index $row 3]]
                set index [lsearch -glob $names "*_${side_letter}\[0-9\]*"]
                if {$index < 0} {
                    set index 0
                }
                set inst_name [lindex $names $index]
                dict set supply_pool $token [lreplace $names $index $index]
            } elseif {[dict exists $pad_of_port $token]} {
                set inst_name [dict get $pad_of_port $token]
                dict unset pad_of_port $token
            } else {
                error "port $token has no pad in the netlist"
            }
            dict set pad_name_of $row,$planned_count $inst_name
        }
    }
}
dict for {kind names} $supply_pool {
    if {[llength $names] > 0} {
        error "supply pads without a place: $names"
    }
}
if {[dict size $pad_of_port] > 0} {
    error "ports without a place in the pad plan: [dict keys $pad_of_port]"
}
puts "pad plan: $planned_count pads"

# ----------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------

set pad_um      [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set corner_um   [expr {[[[ord::get_db] findMaster sg13g2_Corner] getWidth] / double($dbu)}]
set bondpad_um  [expr {[[[ord::get_db] findMaster bondpad_70x70] getHeight] / double($dbu)}]
set seal_um     [env_or IO_SEALRING_OFFSET 70]
set ring_offset [expr {$bondpad_um + $seal_um}]

proc is_supply {token} {
    return [expr {$token in {VDD VSS IOVDD IOVSS}}]
}

# Pads plus the fillers that their supply neighbours need
proc needed_length {tokens pad_um supply_gap} {
    set length [expr {[llength $tokens] * $pad_um}]
    set previous ""
    foreach token [concat CORNER $tokens CORNER] {
        if {$previous ne "" && ([is_supply $previous] || [is_supply $token])} {
            set length [expr {$length + $supply_gap}]
        }
        set previous $token
    }
    return $length
}

set longest_row 0
dict for {row groups} $pad_plan {
    set tokens {}
    foreach group $groups {
        set tokens [concat $tokens [lindex $group 2]]
    }
    set needed [needed_length $tokens $pad_um $supply_gap]
    puts [format "pad row %-8s %2d pads, needs %7.1f um" $row [llength $tokens] $needed]
    set longest_row [expr {max($longest_row, $needed)}]
}

set row_length [expr {ceil($longest_row / 10.0) * 10.0}]
set die_um     [expr {2 * $ring_offset + 2 * $corner_um + $row_length}]
puts [format "die %.1f um square, pad rows %.1f um" $die_um $row_length]

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_df* [$master getName]]} {
            incr flop_count
            set scan_twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
            if {$scan_twin ne "NULL"} {
                set twin_area [expr {[$scan_twin getWidth] * double([$scan_twin getHeight]) / ($dbu * $dbu)}]
                set scan_extra [expr {$scan_extra + $twin_area - $area}]
            }
        }
    }
}

# Scan replacement follows this stage, so its area is counted now.
set utilization [expr {[env_or CORE_UTILIZATION 52] / 100.0}]
set sized_area  [expr {$cell_area + $scan_extra + $macro_area}]
set core_um     [expr {sqrt($sized_area / $utilization)}]
puts [format "cells %.0f um2 (%d flops, scan adds %.0f um2), macros %.0f um2" \
          $cell_area $flop_count $scan_extra $macro_area]

# The bank stack with the north band above it, and the two bank columns
# with a west band as deep beside them, set a floor under the core.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set bank_h      [expr {[$bank_master getHeight] / double($dbu)}]
set bank_w      [expr {[$bank_master getWidth] / double($dbu)}]
set halo        20.0
set channel     200.0
set east_strip  60.0
set north_band  [env_or NORTH_BAND 520]
set west_band   $north_band
set stack_h     [expr {4 * $bank_h + 2 * $channel + 4 * $halo}]
set floor_h     [expr {$stack_h + $north_band}]
set floor_w     [expr {2 * $bank_w + 2 * $halo + $east_strip + $west_band}]
if {$core_um < max($floor_h, $floor_w)} {
    puts [format "core %.1f um from area is below the macro floor, using %.1f um" \
              $core_um [expr {max($floor_h, $floor_w)}]]
    set core_um [expr {max($floor_h, $floor_w)}]
}

# Whole sites and rows. Rows start on multiples of their height from the
# die origin, which also keeps them on the 0.42 um track grid.
set site_w      0.48
set row_h       3.78
set core_w      [expr {round($core_um / $site_w) * $site_w}]
set core_h      [expr {round($core_um / $row_h) * $row_h}]
set core_x      [expr {round(($die_um - $core_w) / 2.0 / $site_w) * $site_w}]
set core_y      [expr {round(($die_um - $core_h) / 2.0 / $row_h) * $row_h}]
set pad_inner   [expr {$ring_offset + $corner_um}]
puts [format "core %.2f x %.2f um at (%.2f, %.2f), %.1f um from the pad ring" \
          $core_w $core_h $core_x $core_y [expr {$core_x - $pad_inner}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_um $die_um] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]] \
    -site      CoreSite

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

# The kit's own pitches miss the cell grid; these follow it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------

set pad_depth [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getHeight] / double($dbu)}]
make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_um -height $corner_um
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site   IOLibSite \
    -corner_site     IOLibCSite \
    -offset          $ring_offset

set count 0
dict for {row groups} $pad_plan {
    foreach group $groups {
        lassign $group start_fraction end_fraction tokens
        set span_start [expr {$pad_inner + $start_fraction * $row_length}]
        set span       [expr {($end_fraction - $start_fraction) * $row_length}]
        set slack      [expr {$span - [needed_length $tokens $pad_um $supply_gap]}]
        if {$slack < 0} {
            error "group of $row overfills its share by [expr {-$slack}] um"
        }
        set spare      [expr {$slack / [llength $tokens]}]
        set position   [expr {$span_start + $spare / 2.0}]
        set previous   CORNER
        foreach token $tokens {
            incr count
            if {[is_supply $previous] || [is_supply $token]} {
                set position [expr {$position + $supply_gap}]
            }
            set inst_name [dict get $pad_name_of $row,$count]
            place_pad -row $row -location [expr {floor($position)}] $inst_name
            set position [expr {$position + $pad_um + $spare}]
            set previous $token
        }
    }
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Pad supply pins go on the chip's supply nets before abutment joins
# them, so that the ring takes those names and the supply pads' bond
# pads become the nets' terminals.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# place_bondpad matches instance names as patterns, which miss the
# escaped brackets of the bus pads, so the pads go to its worker as a list.
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads $inst
    }
}
pad::place_bondpads [pad::find_master bondpad_70x70] $pads R0 \
    [ord::microns_to_dbu 5.0] [ord::microns_to_dbu [expr {-$bondpad_um}]]

remove_io_rows

# ----------------------------------------------------------------------
# Signal ports on Metal5
# ----------------------------------------------------------------------

# place_bondpad puts each port on TopMetal2, above the signal layers that
# the specification allows, so signal pins move to the bond pad's Metal5.
# Supply ports stay on TopMetal2 with the grid.
set port_layer [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] == 0} {
            continue
        }
        set box [lindex $boxes 0]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $new_pin $port_layer {*}$rect
        $new_pin setPlacementStatus FIRM
    }
}

save_stage 2_1_floorplan.odb
