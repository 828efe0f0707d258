# ----------------------------------------------------------------------
# 2_3_scan_replace.tcl
# Scan flops in place of every flop
# ----------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

load_stage 2_2_macro_place.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------

# This runs ahead of the power grid because scan_replace crashes on IHP
# once the grid exists. The chains are stitched by 3_place.tcl after
# global placement, so execute_dft_plan is not used.
scan_replace

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

set scan_enable [[[port_pad $block scan_en] findITerm p2c] getNet]
set replaced   0
set plain      {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr replaced
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne "NULL"} {
            $enable disconnect
        }
        $enable connect $scan_enable
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}

puts "scan flops: $replaced, scan enable net [$scan_enable getName]"
if {[llength $plain] > 0} {
    error "flops left without scan: [lrange $plain 0 9]"
}

# ----------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------

# The RTL ties the scan outputs low. The ties come off here, before any
# timing is run, because the timer keeps a pin that was once tied as a
# constant after it is reconnected, and the chain ends would then stay
# untimed through the stitching stage.
for {set k 0} {$k < 8} {incr k} {
    set pin [scan_output_pin $block $k]
    set tie_net [$pin getNet]
    if {$tie_net eq "NULL"} {
        continue
    }
    $pin disconnect
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

save_stage 2_3_scan_replace.odb
