# ----------------------------------------------------------------------
# synth.tcl
# Keta-SFP flat synthesis with inferred clock gates
# ----------------------------------------------------------------------

yosys -import

set top     $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)

# ----------------------------------------------------------------------
# Kit cells, macros and pads
# ----------------------------------------------------------------------

set liberty_args {}
foreach lib $::env(LIB_FILES) {
    lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# ----------------------------------------------------------------------
# Elaborated design
# ----------------------------------------------------------------------

read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Every pad stays, also one that nothing reads before scan insertion
# (scan_en), so that the pad ring finds all 88.
setattr -set keep 1 t:sg13g2_IOPad*

synth -flatten -top $top -run :fine
synth -top $top -run fine:check

chformal -remove
delete t:\$print

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

set gate_cell $::env(CLOCK_GATE_CELL)
set gate_pin  $::env(CLOCK_GATE_TEST_PIN)

clockgate -pos $gate_cell {*}[split $::env(CLOCK_GATE_PORTS) " "]

# The test enable goes to the core's scan_en net, so that every gated
# register shifts while scan_en is high and the gates keep their function
# in capture. Tying it low would stop the chains.
set test_nets [tee -q -s result.string select -list w:$::env(SCAN_ENABLE_NET)]
if {[llength $test_nets] != 1} {
    error "scan enable net $::env(SCAN_ENABLE_NET) matches [llength $test_nets] wires"
}
set test_net [lindex [split [lindex $test_nets 0] /] end]

# The group gates of the RTL keep test_mode, which opens them through
# shift and capture alike.
set group_gates 0
yosys cd $top
foreach path [tee -q -s result.string select -list t:$gate_cell] {
    set name [join [lrange [split $path /] 1 end] /]
    if {[string match *u_clock_groups.u_gate_* $name]} {
        incr group_gates
        continue
    }
    connect -port $name $gate_pin $test_net
}
yosys cd ..
if {$group_gates != 10} {
    error "found $group_gates group gates, expected 10"
}

set gate_count [llength [tee -q -s result.string select -list t:$gate_cell]]
puts "Clock gates: $gate_count, test enable on $test_net except the $group_gates group gates"

# ----------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------

# Registers keep their RTL names, which equivalence and scan reports use.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)

dfflibmap {*}$liberty_args {*}$dont_use_args
opt

setundef -zero

set constraints [open $objects/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

abc -script $::env(SCRIPTS_DIR)/abc_area.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $objects/abc.constr \
    -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)

# No buffers go on pass-through wires. Every output port is driven by its
# pad through an assign, and a buffer there would drive the board load.

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $results/1_2_yosys.v
