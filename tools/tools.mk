# Synthesis by gatesyn, layout by laypnr inside OpenROAD-flow-scripts. The top Makefile includes this file
# from the repository root.

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
FLOW_HOME ?= /opt/orfs/flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_ROOT := $(abspath $(FLOW_BUILD))
FLOW_PLATFORM := $(FLOW_ROOT)/platform/asap7
FLOW_RESULTS := $(FLOW_ROOT)/results/asap7/ventnor_ila/base
FLOW_REPORTS := $(FLOW_ROOT)/reports/asap7/ventnor_ila/base
SYNTH_NETLIST := $(FLOW_ROOT)/synth/ventnor_ila.v
RTL_FILES ?= rtl/ila_pkg.sv $(filter-out rtl/ila_pkg.sv rtl/ventnor_ila.sv,$(sort $(wildcard rtl/*.sv))) rtl/ventnor_ila.sv
PINNED = taskset -c $(FLOW_CPUS)

ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_ROOT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/route_layers.tcl) PLATFORM_TCL=$(abspath tools/repair_hooks.tcl)

# the synthesized netlist stands in for the flow's own synthesis, which must not run again
ORFS_AFTER_SYNTH = $(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: kit synth floorplan place cts grt route finish final-def flow-images layout-image check-floorplan route-check flow-ci
.PHONY: flow-clean hold-classes worst-paths power-report timing-classes

kit: $(FLOW_PLATFORM)/padded_cells.txt

$(FLOW_PLATFORM)/padded_cells.txt: flow/kit_rules.py
	$(PYTHON) flow/kit_rules.py $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl | kit
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_PLATFORM) CONSTRAINTS_DIR=$(abspath constraints) SYNTH_THREADS=$(FLOW_THREADS) \
	  $(PINNED) $(GATESYN) tools/synth.tcl $@ $(dir $@) constraints/ventnor_ila_flow.sdc $(RTL_FILES) \
	  > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(dir $@)synth.log

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth

floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS_AFTER_SYNTH) floorplan

place: floorplan
	$(ORFS_AFTER_SYNTH) place

cts: place
	$(ORFS_AFTER_SYNTH) cts

# global routing alone, to judge overflow and timing before detailed routing
grt: cts
	$(ORFS_AFTER_SYNTH) grt

route: cts
	$(ORFS_AFTER_SYNTH) route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_4_hold_eco.done

# hold repair on the routed database (flow/hold_eco.tcl), run by laypnr in the flow's setting. It reads
# 5_3_fillcell.odb and writes 5_route.odb over the flow's copy of it; the finishing stages start from there.
$(FLOW_RESULTS)/5_4_hold_eco.done: $(FLOW_RESULTS)/5_3_fillcell.odb flow/hold_eco.tcl flow/hold_classes.tcl tools/port_window.tcl \
    flow/vt_recovery.tcl flow/port_register_trim.tcl flow/port_correlation.tcl flow/port_registers.tcl flow/clock_branches.tcl \
    flow/routed_skew.tcl flow/macro_trim.tcl flow/setup_flavor.tcl
	rm -f $@
	$(ORFS_AFTER_SYNTH) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_4_hold_eco \
	  ROUTE_LAYERS_TCL=$(abspath tools/route_layers.tcl) PORT_WINDOW_TCL=$(abspath tools/port_window.tcl) \
	  HOLD_ECO_ARGS=-hold_missed_only > /dev/null
	test -f $@ || (tail -20 $(FLOW_ROOT)/logs/asap7/ventnor_ila/base/5_4_hold_eco.log; exit 1)

finish: route
	$(ORFS_AFTER_SYNTH) finish

# sign-off reads the layout as DEF, written by laypnr from its own database
final-def:
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_FINAL=1 \
	  $(PINNED) $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_ROOT)/final_def.log 2>&1 \
	  || (tail -20 $(FLOW_ROOT)/final_def.log; exit 1)

# checks of the routed block in each mode, held against tb/pending
CHECK_DIR := $(FLOW_ROOT)/check
CHECK_MODES := flow func shift

define route_check_mode
	CHECK_MODE=$(1) CHECK_SDC=constraints/ventnor_ila_$(1).sdc CHECK_DB=$(FLOW_RESULTS)/5_route.odb \
	  CHECK_OUT=$(CHECK_DIR)/$(1).txt CHECK_DRC=$(FLOW_REPORTS)/5_route_drc.rpt PLATFORM_DIR=$(FLOW_PLATFORM) \
	  CONSTRAINTS_DIR=$(abspath constraints) $(PINNED) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/route_check.tcl \
	  > $(CHECK_DIR)/$(1).log 2>&1 || (tail -20 $(CHECK_DIR)/$(1).log; exit 1)

endef

route-check:
	mkdir -p $(CHECK_DIR)
	$(foreach mode,$(CHECK_MODES),$(call route_check_mode,$(mode)))
	LAYOUT_DB=$(FLOW_RESULTS)/5_route.odb LAYOUT_DEF=$(FLOW_RESULTS)/5_route.def \
	  $(PINNED) $(LAYPNR) -exit flow/write_def.tcl > $(CHECK_DIR)/route_def.log 2>&1
	$(PYTHON) scripts/rules_report.py $(FLOW_RESULTS)/5_route.def --platform $(FLOW_PLATFORM) > $(CHECK_DIR)/rules.log; \
	  status=$$?; cat $(CHECK_DIR)/rules.log; test $$status -le 1
	awk '/^RULE/ { print "rules_" $$2, $$3 }' $(CHECK_DIR)/rules.log > $(CHECK_DIR)/rules.txt
	$(PYTHON) flow/route_verdict.py tb/pending $(foreach mode,$(CHECK_MODES),$(CHECK_DIR)/$(mode).txt) \
	  $(CHECK_DIR)/rules.txt

# hold endpoints and buffers by class in each mode (flow/hold_check.tcl); HOLD_PARASITICS is extract for a
# routed database, placement before routing
HOLD_DB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_PARASITICS ?= extract
HOLD_OUT ?= $(FLOW_ROOT)/hold
hold-classes:
	mkdir -p $(HOLD_OUT)
	$(foreach mode,func shift,FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(FLOW_PLATFORM) CONSTRAINTS_DIR=$(abspath constraints) \
	  HOLD_DB=$(abspath $(HOLD_DB)) HOLD_SDC=constraints/ventnor_ila_$(mode).sdc HOLD_PARASITICS=$(HOLD_PARASITICS) \
	  HOLD_MARGIN=5 HOLD_OUT=$(HOLD_OUT)/$(mode).txt $(PINNED) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/hold_check.tcl \
	  > $(HOLD_OUT)/$(mode).log 2>&1 || (tail -20 $(HOLD_OUT)/$(mode).log; exit 1);)
	cat $(HOLD_OUT)/func.txt $(HOLD_OUT)/shift.txt

# the ten worst setup paths at the slow corner in func mode and hold paths at the fast corner in both modes,
# one corner a session (flow/worst_paths.tcl)
PATHS_OUT := $(FLOW_ROOT)/paths
worst-paths:
	mkdir -p $(PATHS_OUT)
	$(foreach run,func:setup func:hold shift:hold,PLATFORM_DIR=$(FLOW_PLATFORM) CONSTRAINTS_DIR=$(abspath constraints) \
	  PATHS_DB=$(FLOW_RESULTS)/6_final.odb PATHS_SDC=constraints/ventnor_ila_$(word 1,$(subst :, ,$(run))).sdc \
	  PATHS_MODE=$(word 1,$(subst :, ,$(run))) PATHS_CHECK=$(word 2,$(subst :, ,$(run))) \
	  PATHS_OUT=$(PATHS_OUT)/$(subst :,_,$(run)).txt $(PINNED) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/worst_paths.tcl \
	  > $(PATHS_OUT)/$(subst :,_,$(run)).log 2>&1 || (tail -20 $(PATHS_OUT)/$(subst :,_,$(run)).log; exit 1);)
	cat $(PATHS_OUT)/func_setup.txt $(PATHS_OUT)/func_hold.txt $(PATHS_OUT)/shift_hold.txt

# CI: the flow at full size through detailed routing, then the checks
flow-ci:
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory route-check

# pictures come from openroad, which reads the layout as DEF
flow-images:
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) IMAGE_LAYOUT=$(FLOW_RESULTS)/3_place.def \
	  IMAGE_DIR=$(FLOW_REPORTS) $(PINNED) $(OPENROAD) -no_init -exit flow/images.tcl

# the routed layout with its clock wiring, shrunk for the README
layout-image:
	mkdir -p $(FLOW_ROOT)/image
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) IMAGE_LAYOUT=$(FLOW_RESULTS)/6_final.def \
	  IMAGE_DIR=$(FLOW_ROOT)/image IMAGE_NAME=layout IMAGE_CLOCKS=1 $(PINNED) $(OPENROAD) -no_init -exit flow/images.tcl
	magick $(FLOW_ROOT)/image/layout.png -filter Box -resize 70% -dither None -colors 32 doc/layout.png

check-floorplan:
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --platform $(FLOW_PLATFORM) \
	  --def $(FLOW_RESULTS)/3_place.def --gp-def $(FLOW_RESULTS)/3_3_place_gp.def

flow-clean:
	rm -rf $(FLOW_ROOT)/results $(FLOW_ROOT)/logs $(FLOW_ROOT)/reports $(FLOW_ROOT)/objects $(FLOW_ROOT)/synth

# four-state simulator for the reset check
export SIM4 ?= poppy sim

# the flow's own power report of the routed block, at the activity of sign-off's workload run
POWER_SIGNOFF ?= build/signoff/ventnor_ila_1600
power-report:
	mkdir -p $(FLOW_ROOT)/power
	PLATFORM_DIR=$(FLOW_PLATFORM) POWER_DB=$(FLOW_RESULTS)/6_final.odb POWER_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_OUT=$(FLOW_ROOT)/power/report.txt \
	  $(PINNED) $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit flow/power_report.tcl \
	  > $(FLOW_ROOT)/power/report.log 2>&1 || (tail -20 $(FLOW_ROOT)/power/report.log; exit 1)
	cat $(FLOW_ROOT)/power/report.txt

# setup endpoints by unit and path class (flow/timing_classes.tcl) at one stage: CLASSES_STAGE is place, grt or
# route, CLASSES_DB the database of that stage; at route, CLASSES_SPEF may name another extraction to read
CLASSES_SPEF ?=
CLASSES_STAGE ?= place
CLASSES_DB ?= $(FLOW_RESULTS)/3_place.odb
CLASSES_WINDOW ?= 60
CLASSES_OUT ?= $(FLOW_ROOT)/classes/$(notdir $(basename $(CLASSES_DB))).txt
timing-classes:
	mkdir -p $(dir $(CLASSES_OUT))
	PLATFORM_DIR=$(FLOW_PLATFORM) CONSTRAINTS_DIR=$(abspath constraints) CLASSES_STAGE=$(CLASSES_STAGE) \
	  CLASSES_SPEF=$(if $(CLASSES_SPEF),$(abspath $(CLASSES_SPEF))) CLASSES_DB=$(abspath $(CLASSES_DB)) CLASSES_SDC=constraints/ventnor_ila_func.sdc CLASSES_WINDOW=$(CLASSES_WINDOW) \
	  CLASSES_OUT=$(CLASSES_OUT) $(PINNED) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/timing_classes.tcl \
	  > $(CLASSES_OUT:.txt=.log) 2>&1 || (tail -20 $(CLASSES_OUT:.txt=.log); exit 1)
	cat $(CLASSES_OUT)
