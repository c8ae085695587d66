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
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

# the synthesized netlist stands in for the flow's own synthesis, which must not run again
ORFS_AFTER_SYNTH = $(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: kit synth floorplan place cts route finish flow-images check-floorplan flow-clean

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

route: cts
	$(ORFS_AFTER_SYNTH) route

finish: route
	$(ORFS_AFTER_SYNTH) finish

# pictures come from openroad, which reads the layout as DEF
flow-images:
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) IMAGE_LAYOUT=$(FLOW_RESULTS)/3_place.def \
	  IMAGE_DIR=$(FLOW_REPORTS) $(PINNED) $(OPENROAD) -no_init -exit flow/images.tcl

check-floorplan:
	$(PYTHON) flow/check_floorplan.py --config flow/config.mk --platform $(FLOW_PLATFORM) \
	  --def $(FLOW_RESULTS)/3_place.def --gp-def $(FLOW_RESULTS)/3_3_place_gp.def

flow-clean:
	rm -rf $(FLOW_ROOT)/results $(FLOW_ROOT)/logs $(FLOW_ROOT)/reports $(FLOW_ROOT)/objects $(FLOW_ROOT)/synth
