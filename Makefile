# ----------------------------------------------------------------------
# Makefile
# Keta-SFP build from RTL to hand-off views
# ----------------------------------------------------------------------

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow

BUILD_DIR   ?= $(CURDIR)/build/keta_sfp
LOG_DIR      = $(BUILD_DIR)/logs
REPORT_DIR   = $(BUILD_DIR)/reports

export PROJECT_DIR := $(CURDIR)
export BUILD_DIR

# The queue depth is set in the RTL, as keta_core's parameter default
export QUEUE_DEPTH := $(shell sed -n 's/.*parameter int QUEUE_DEPTH *= *\([0-9]*\).*/\1/p' rtl/keta_core.sv)

# The stage scripts read the same settings from the environment.
include flow/config.mk

# One OpenROAD session at a stage's pinned thread count, which the stage
# scripts also read as NUM_CORES for their child sessions
openroad_at = NUM_CORES=$(1) openroad -exit -no_init -threads $(1)
OPENROAD    = $(call openroad_at,$(PLACE_THREADS))

RTL_FILES   = $(wildcard rtl/*.sv)
SYNTH_FILES = flow/config.mk flow/synth/synth.tcl constraints/keta_sfp.sdc
SRAM_VIEWS  = $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_TYP_LIBS)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A fresh checkout gives every file a new date, so each stage depends on a
# stamp that holds the checksum of its inputs. The stamp is rewritten only
# when that checksum changes, and a kept build folder is then reused.
STAMP_DIR = $(BUILD_DIR)/stamps

define stamp
	@mkdir -p $(STAMP_DIR)
	@cat $(sort $(1)) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

LOAD_FILES   = flow/config.mk flow/scripts/load.tcl constraints/keta_sfp.sdc constraints/reset_arcs.tcl

$(STAMP_DIR)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_FILES) flow/synth/report_synth.tcl)

$(STAMP_DIR)/floorplan.md5: FORCE
	$(call stamp,$(STAMP_DIR)/synth.md5 $(LOAD_FILES) $(wildcard flow/scripts/2_*.tcl))

$(STAMP_DIR)/place.md5: FORCE
	$(call stamp,$(STAMP_DIR)/floorplan.md5 $(LOAD_FILES) $(wildcard flow/scripts/3_*.tcl) flow/scripts/scan_stitch.tcl flow/scripts/scan_tree.tcl flow/scripts/spare_cells.tcl flow/scripts/layout_image.py)

$(STAMP_DIR)/cts.md5: FORCE
	$(call stamp,$(STAMP_DIR)/place.md5 $(LOAD_FILES) $(wildcard flow/scripts/4_*.tcl flow/scripts/cts_*.tcl))

$(STAMP_DIR)/route.md5: FORCE
	$(call stamp,$(STAMP_DIR)/cts.md5 $(LOAD_FILES) flow/scripts/5_route.tcl)

$(STAMP_DIR)/skew.md5: FORCE
	$(call stamp,$(STAMP_DIR)/route.md5 $(LOAD_FILES) flow/scripts/5_0_skew.tcl)

$(STAMP_DIR)/eco.md5: FORCE
	$(call stamp,$(STAMP_DIR)/skew.md5 $(LOAD_FILES) flow/scripts/5_1_eco.tcl flow/scripts/eco_electrical.tcl)

$(STAMP_DIR)/finish.md5: FORCE
	$(call stamp,$(STAMP_DIR)/eco.md5 $(LOAD_FILES) $(wildcard flow/scripts/6_*.tcl flow/scripts/*.py))

# ----------------------------------------------------------------------
# Synthesis through ORFS
# ----------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(BUILD_DIR) \
       RESULTS_DIR=$(BUILD_DIR) \
       LOG_DIR=$(LOG_DIR) \
       REPORTS_DIR=$(REPORT_DIR) \
       OBJECTS_DIR=$(BUILD_DIR)/objects \
       NUM_CORES=$(SYNTH_THREADS)


.PHONY: all synth synth_report check_sdc early floorplan place cts route skew eco finish handoff pin_list clean ci ci_model ci_function ci_mbist_fault ci_reset_x ci_mbist_formal ci_clock_stop ci_reset_macro ci_reset_formal ci_flow

all: finish

synth: $(BUILD_DIR)/1_synth.odb $(REPORT_DIR)/synth_summary.txt

# Run-time SRAM views, with A_DOUT max_capacitance given in pF
$(SRAM_LIB_DIR)/%.lib: $(KIT_DIR)/lib/%.lib
	mkdir -p $(@D)
	( echo "/* Run-time copy of $(notdir $<), written by the Makefile: max_capacitance in pF */"; \
	  sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< ) > $@
	grep -q "max_capacitance : 0.064" $@

$(BUILD_DIR)/1_synth.odb: $(STAMP_DIR)/synth.md5 $(SRAM_VIEWS)
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD_DIR)/1_2_yosys.v $(BUILD_DIR)/1_synth.v

$(REPORT_DIR)/synth_summary.txt: $(BUILD_DIR)/1_synth.odb
	$(OPENROAD) flow/synth/report_synth.tcl 2>&1 | tee $(LOG_DIR)/1_3_report.log

synth_report: $(REPORT_DIR)/synth_summary.txt

# ----------------------------------------------------------------------
# Constraints on the synthesized netlist
# ----------------------------------------------------------------------

MODES = func shift mbist flow

# A pattern that matches nothing is only a warning in OpenSTA, so the log
# is searched for one.
check_sdc: $(BUILD_DIR)/1_synth.odb
	for mode in $(MODES); do \
	    SIGNOFF_MODE=$$mode $(OPENROAD) flow/synth/check_sdc.tcl \
	        2>&1 | tee $(LOG_DIR)/1_4_sdc_$$mode.log || exit 1; \
	    ! grep -E "(WARNING|ERROR) STA" $(LOG_DIR)/1_4_sdc_$$mode.log || exit 1; \
	done

early: $(BUILD_DIR)/1_synth.odb
	$(SIGNOFF) --early $(BUILD_DIR)/1_synth.v

# ----------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------

# Each stage reads the previous database and writes its own.
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.odb $(STAMP_DIR)/floorplan.md5
	$(OPENROAD) flow/scripts/2_floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMP_DIR)/place.md5
	$(OPENROAD) flow/scripts/3_place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(STAMP_DIR)/cts.md5
	$(OPENROAD) flow/scripts/4_cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb $(STAMP_DIR)/route.md5
	$(call openroad_at,$(ROUTE_THREADS)) flow/scripts/5_route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

# The clock regions are balanced again on the extracted routed layout,
# ahead of the timing ECO, which then repairs hold against the final tree.
$(BUILD_DIR)/5_0_skew.odb: $(BUILD_DIR)/5_route.odb $(STAMP_DIR)/skew.md5
	$(call openroad_at,$(CLOSE_THREADS)) flow/scripts/5_0_skew.tcl 2>&1 | tee $(LOG_DIR)/5_0_skew.log

# The scripted ECO on the routed database mends what routing leaves, one
# round a session. Each repairs setup where it misses and adds hold delay
# cells, and the second fails the stage if either still misses.
$(BUILD_DIR)/5_1_eco_1.odb: $(BUILD_DIR)/5_0_skew.odb $(STAMP_DIR)/eco.md5
	ECO_INPUT=$(BUILD_DIR)/5_0_skew.odb ECO_OUTPUT=$@ ECO_FINAL=0 \
	    $(call openroad_at,$(CLOSE_THREADS)) flow/scripts/5_1_eco.tcl 2>&1 | tee $(LOG_DIR)/5_1_eco_1.log

$(BUILD_DIR)/5_1_eco.odb: $(BUILD_DIR)/5_1_eco_1.odb
	ECO_INPUT=$< ECO_OUTPUT=$@ ECO_FINAL=1 \
	    $(call openroad_at,$(CLOSE_THREADS)) flow/scripts/5_1_eco.tcl 2>&1 | tee $(LOG_DIR)/5_1_eco.log

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds &: $(BUILD_DIR)/5_1_eco.odb $(STAMP_DIR)/finish.md5
	$(call openroad_at,$(CLOSE_THREADS)) flow/scripts/6_finish.tcl 2>&1 | tee $(LOG_DIR)/6_finish.log

floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_route.odb
skew:      $(BUILD_DIR)/5_0_skew.odb
eco:       $(BUILD_DIR)/5_1_eco.odb
finish:    $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

handoff: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds flow/scripts/7_handoff.tcl
	$(call openroad_at,$(CLOSE_THREADS)) flow/scripts/7_handoff.tcl 2>&1 | tee $(LOG_DIR)/7_handoff.log

# The pin list is generated from the final database and committed
pin_list: $(BUILD_DIR)/6_final.odb flow/scripts/pin_list.py
	openroad -python -exit flow/scripts/pin_list.py --odb $< --output doc/pin_list.rst

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_OUT ?= $(abspath $(BUILD_DIR)/..)/signoff
SIGNOFF      = signoff run signoff/keta_sfp.toml -D build=$(BUILD_DIR)
CI_CORES   ?= 8

ci: ci_model ci_function ci_mbist_fault ci_reset_x ci_mbist_formal ci_clock_stop ci_reset_macro ci_reset_formal ci_flow

ci_model:
	python3 -m pytest -q tests/test_model.py

ci_mbist_fault:
	python3 tests/mbist_fault/run.py --jobs 3 --work $(abspath $(BUILD_DIR)/..)/mbist_fault

ci_reset_x:
	python3 tests/reset_x/run.py --work $(abspath $(BUILD_DIR)/..)/reset_x/rtl

ci_mbist_formal:
	python3 tests/mbist_formal/run.py --work $(abspath $(BUILD_DIR)/..)/mbist_formal

ci_clock_stop:
	python3 tests/clock_stop/run.py --jobs 3 --work $(abspath $(BUILD_DIR)/..)/clock_stop/rtl

ci_reset_macro:
	python3 tests/reset_macro/run.py --jobs 3 --work $(abspath $(BUILD_DIR)/..)/reset_macro/rtl

ci_reset_formal:
	python3 tests/reset_formal/run.py --work $(abspath $(BUILD_DIR)/..)/reset_formal

ci_function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(SIGNOFF_OUT)/ci_function

ci_flow: place check_sdc
	$(SIGNOFF) --early $(BUILD_DIR)/3_place.odb -j $(CI_CORES) --out $(SIGNOFF_OUT)/ci_early
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def --chains $(REPORT_DIR)/scan_chains.rpt

# ----------------------------------------------------------------------
# Sign-off and the project's own checks
# ----------------------------------------------------------------------

SIGNOFF_CORES ?= 12
POWER_CORES   ?= 3

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
FINAL         = $(BUILD_DIR)/6_final

.PHONY: signoff signoff_run power_runs checks signoff_checks layout_checks reset_paths drc_windows antenna_strict ir_access ir_map stage_timing

# The power runs take about 25 minutes each, so they run beside the full
# sign-off run, whose own power check serves as the full-load figure. The
# checks that read only the final layout and netlist run beside them too.
signoff: finish
	status=0; \
	$(MAKE) --no-print-directory -j 3 signoff_run power_runs layout_checks || status=1; \
	$(MAKE) --no-print-directory signoff_checks || status=1; \
	$(MAKE) --no-print-directory -j 2 drc_windows antenna_strict || status=1; \
	exit $$status

signoff_run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/keta_sfp

# The same power check on the idle, partial-load and MBIST runs
power_runs:
	status=0; \
	for run in idle partial mbist; do \
	    $(SIGNOFF) --only power -j $(POWER_CORES) \
	        -D power_run=test=$$run -D power_from=$${run}_start_ns -D power_to=$${run}_end_ns \
	        --out $(SIGNOFF_OUT)/power_$$run || status=1; \
	done; \
	exit $$status

checks: layout_checks signoff_checks drc_windows antenna_strict

# Paths through the flops' asynchronous clear and preset arcs, which the
# timer leaves out by default, in every mode and corner on sign-off's
# extracted parasitics
RESET_PATHS = python3 scripts/reset_paths.py --database $(FINAL).odb \
              --parasitics $(SIGNOFF_OUT)/keta_sfp/parasitics --jobs 3 \
              --work $(abspath $(BUILD_DIR)/..)/reset_paths --output $(REPORT_DIR)/reset_paths.txt

# Checks on sign-off's own results: power ratios, the extracted tree and
# the reset paths
signoff_checks:
	status=0; \
	python3 scripts/power_ratio.py --workload $(SIGNOFF_OUT)/keta_sfp --idle $(SIGNOFF_OUT)/power_idle \
	    --partial $(SIGNOFF_OUT)/power_partial --mbist $(SIGNOFF_OUT)/power_mbist || status=1; \
	DATABASE=$(FINAL).odb SPEF=$(SIGNOFF_OUT)/keta_sfp/parasitics/slow_1p08V_125C.spef \
	    openroad -exit -no_init scripts/clock_tree.tcl || status=1; \
	$(RESET_PATHS) || status=1; \
	exit $$status

reset_paths:
	$(RESET_PATHS)

# The kit's main rules and extra rule sets on windows cut from the GDS,
# which reach the cuts inside the pads and the rule sets that sign-off
# leaves out at this size. They run after sign-off, on its cores.
DRC_JOBS      ?= 11
ANTENNA_CORES ?= 4

drc_windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(FINAL).gds --top keta_sfp --jobs $(DRC_JOBS) \
	    $(foreach gds,sg13g2_stdcell.gds $(notdir $(ADDITIONAL_GDS)),--kit-gds $(KIT_DIR)/gds/$(gds)) \
	    --work $(abspath $(BUILD_DIR)/..)/drc_windows --output $(REPORT_DIR)/drc_windows.txt

# Antenna ratios on the GDS with the metal and gates inside the macros and
# pads, each diode and driver counted only where a layer at or below the
# one judged joins it
antenna_strict:
	python3 scripts/antenna_strict.py $(FINAL).gds --top keta_sfp --threads $(ANTENNA_CORES) \
	    --work $(abspath $(BUILD_DIR)/..)/antenna_strict --output $(REPORT_DIR)/antenna_strict.txt

# Checks on the final layout and netlist alone
layout_checks:
	status=0; \
	python3 scripts/gating_share.py $(FINAL).v || status=1; \
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FINAL).gds || status=1; \
	python3 tests/reset_x/run.py || status=1; \
	python3 tests/reset_x/run.py $(FINAL).v || status=1; \
	python3 tests/sram_enable/run.py || status=1; \
	python3 tests/sram_enable/run.py $(FINAL).v --jobs 2 || status=1; \
	python3 tests/mbist_fault/run.py --jobs 2 --work $(abspath $(BUILD_DIR)/..)/mbist_fault || status=1; \
	python3 tests/mbist_fault/run.py $(FINAL).v --jobs 2 --work $(abspath $(BUILD_DIR)/..)/mbist_fault_netlist || status=1; \
	python3 tests/scan_shift/run.py $(FINAL).v --chains $(REPORT_DIR)/scan_chains.rpt || status=1; \
	python3 tests/mbist_formal/run.py --work $(abspath $(BUILD_DIR)/..)/mbist_formal || status=1; \
	python3 tests/clock_stop/run.py --jobs 2 --work $(abspath $(BUILD_DIR)/..)/clock_stop/rtl || status=1; \
	python3 tests/clock_stop/run.py $(FINAL).v --jobs 2 --work $(abspath $(BUILD_DIR)/..)/clock_stop/netlist || status=1; \
	python3 tests/reset_macro/run.py --jobs 2 --work $(abspath $(BUILD_DIR)/..)/reset_macro/rtl || status=1; \
	python3 tests/reset_macro/run.py $(FINAL).v --jobs 2 --work $(abspath $(BUILD_DIR)/..)/reset_macro/netlist || status=1; \
	python3 tests/reset_formal/run.py --work $(abspath $(BUILD_DIR)/..)/reset_formal || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL).def --chains $(REPORT_DIR)/scan_chains.rpt || status=1; \
	exit $$status

# The IR check again, with each macro's power counted by access at full
# load, which sign-off's power engine weighs low
ir_access:
	python3 scripts/power_ratio.py --workload $(SIGNOFF_OUT)/keta_sfp --idle $(SIGNOFF_OUT)/power_idle \
	    --partial $(SIGNOFF_OUT)/power_partial --mbist $(SIGNOFF_OUT)/power_mbist --ir-config $(SIGNOFF_OUT)/ir_access.toml
	signoff run $(SIGNOFF_OUT)/ir_access.toml -D build=$(BUILD_DIR) --only power,ir -j $(POWER_CORES) \
	    --out $(SIGNOFF_OUT)/ir_access

# Setup, hold and electrical misses of each stage's database, timed as
# the ECO times them, with sign-off's units
stage_timing:
	python3 scripts/stage_timing.py --build $(BUILD_DIR) --jobs 9 --output $(REPORT_DIR)/stage_timing.txt

# Drop maps of both rails from the sign-off run's IR tables
IR_DIR = $(SIGNOFF_OUT)/keta_sfp/ir

ir_map:
	python3 scripts/ir_map.py --voltage $(IR_DIR)/VDD.voltage.csv --rail VDD --nominal 1.08 \
	    --title "keta_sfp VDD" --output $(REPORT_DIR)/ir_VDD.png
	python3 scripts/ir_map.py --voltage $(IR_DIR)/VSS.voltage.csv --rail VSS --nominal 0 --supply 1.08 \
	    --title "keta_sfp VSS" --output $(REPORT_DIR)/ir_VSS.png

clean:
	rm -rf $(BUILD_DIR)
