# ----------------------------------------------------------------------
# config.mk
# Keta-SFP flow settings by stage
# ----------------------------------------------------------------------

export DESIGN_NAME     = keta_sfp
export DESIGN_NICKNAME = keta_sfp
export PLATFORM        = ihp-sg13g2

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

RTL_DIR ?= $(PROJECT_DIR)/rtl

export VERILOG_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/keta_sfp.sdc

# ----------------------------------------------------------------------
# Macros and pads
# ----------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/lef/$(m).lef) \
                         $(KIT_DIR)/lef/sg13g2_io.lef \
                         $(KIT_DIR)/lef/bondpad_70x70.lef

export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/gds/$(m).gds) \
                         $(KIT_DIR)/gds/sg13g2_io.gds \
                         $(KIT_DIR)/gds/bondpad_70x70.gds

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a
# library whose unit is 1 pF, which stops repair_design (RSZ-0169). The
# flow reads run-time copies in the build folder with 0.064 pF instead.
# The SRAM fast views are named for -55 C, and they stand in for the
# fast_1p32V_m40C corner.
BUILD_DIR    ?= $(PROJECT_DIR)/build/keta_sfp
SRAM_LIB_DIR ?= $(BUILD_DIR)/objects/lib

SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)

export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS) $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS) $(KIT_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_TYP_LIBS) $(KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Without this, ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export SYNTH_MEMORY_MAX_BITS  = 65536
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

export CLOCK_GATE_CELL     = sg13g2_slgcp_1
export CLOCK_GATE_PORTS    = GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export SCAN_ENABLE_NET     = u_core.scan_en

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Yosys leaves about one buffer per logic cell; the floorplan stage
# removes them and repair puts back the ones that timing needs.
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS  = 1

# ----------------------------------------------------------------------
# Timing corners for repair
# ----------------------------------------------------------------------

export CORNERS            = slow fast
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the clock tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------
# Threads by stage
# ----------------------------------------------------------------------

# A stage repeats exactly only at the thread count that it ran with, so
# each stage has its count here, and NUM_CORES on the command line no
# longer changes it. The counts are those of release 1.0's run.
SYNTH_THREADS = 8
PLACE_THREADS = 8
ROUTE_THREADS = 8
CLOSE_THREADS = 10
