# Metal-only ECO on the spares of release 2.1: the connection, router and load steps (flow/eco_metal.tcl,
# eco_metal_route.tcl, tools/eco_metal_load.tcl) run by laypnr, the splice between them (flow/eco_metal_splice.py),
# and the release's finishing stages as flow variant metal1. The stage runs only once a change gives it its
# gates, moved pins and tapped nets, in the Tcl file that METAL_CHANGE names. The top Makefile includes this
# file after eco.mk, which synthesizes the patched copy as the reference for equivalence.

METAL_RESULTS := $(FLOW_ROOT)/results/asap7/ventnor_ila/metal1
METAL_LOGS := $(FLOW_ROOT)/logs/asap7/ventnor_ila/metal1
METAL_WORK := $(FLOW_ROOT)/eco_metal
METAL_STEPS := flow/eco_metal.tcl flow/eco_metal_route.tcl tools/eco_metal_load.tcl flow/eco_metal_lefs.tcl \
  flow/eco_metal_splice.py

METAL_ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/eco_metal_config.mk) FLOW_VARIANT=metal1 WORK_HOME=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_ROOT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/route_layers.tcl) PLATFORM_TCL=$(abspath tools/repair_hooks.tcl)

METAL_ENV = FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(FLOW_PLATFORM) ECO_OUT_DIR=$(METAL_WORK)

.PHONY: eco-metal eco-metal-route eco-metal-finish eco-metal-final-def eco-metal-eq eco-metal-route-check

METAL_TARGETS := $(METAL_RESULTS)/6_1_fill.odb eco-metal eco-metal-route eco-metal-finish eco-metal-final-def \
  eco-metal-eq eco-metal-route-check

ifeq ($(strip $(METAL_CHANGE)),)

$(METAL_TARGETS):
	$(error the metal-only ECO stage needs a change file: make $@ METAL_CHANGE=<file>)

else ifeq ($(wildcard $(METAL_CHANGE)),)

$(METAL_TARGETS):
	$(error change file $(METAL_CHANGE) does not exist)

else

# a copy of the change, renewed only when its content differs, so the stage follows the content and not the date
METAL_CHANGE_COPY := $(FLOW_ROOT)/eco_metal_change.tcl

$(METAL_CHANGE_COPY): FORCE
	mkdir -p $(dir $@)
	cmp -s $(METAL_CHANGE) $@ || cp $(METAL_CHANGE) $@

FORCE:

# the release's routed, hold-repaired database in, the ECO's database out as 6_1_fill.odb of variant metal1
$(METAL_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_4_hold_eco.done $(ECO_SYNTH_NETLIST) $(METAL_STEPS) \
    $(METAL_CHANGE_COPY)
	rm -rf $(METAL_WORK) $(METAL_RESULTS)
	mkdir -p $(METAL_WORK) $(METAL_RESULTS) $(METAL_LOGS)
	$(METAL_ENV) ECO_BASE_DB=$(FLOW_RESULTS)/5_route.odb ECO_CHANGE=$(abspath $(METAL_CHANGE)) \
	  $(PINNED) $(LAYPNR) -exit flow/eco_metal.tcl \
	  > $(METAL_LOGS)/5_5_eco_connect.log 2>&1 || (tail -20 $(METAL_LOGS)/5_5_eco_connect.log; exit 1)
	$(METAL_ENV) $(PINNED) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_metal_route.tcl \
	  > $(METAL_LOGS)/5_6_eco_route.log 2>&1 || (tail -20 $(METAL_LOGS)/5_6_eco_route.log; exit 1)
	test ! -s $(METAL_WORK)/eco_route_drc.rpt || (head -20 $(METAL_WORK)/eco_route_drc.rpt; exit 1)
	$(PYTHON) flow/eco_metal_splice.py $(METAL_WORK)/eco_connect.def $(METAL_WORK)/eco_routed.def \
	  $(METAL_WORK)/eco_nets.txt $(METAL_WORK)/eco_final.def
	$(METAL_ENV) ECO_DB=$(METAL_WORK)/6_1_fill.odb $(PINNED) $(LAYPNR) -threads $(FLOW_THREADS) \
	  -exit tools/eco_metal_load.tcl > $(METAL_LOGS)/5_7_eco_load.log 2>&1 || (tail -20 $(METAL_LOGS)/5_7_eco_load.log; exit 1)
	test ! -s $(METAL_WORK)/eco_final_drc.rpt || (head -20 $(METAL_WORK)/eco_final_drc.rpt; exit 1)
	cp $(FLOW_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_WORK)/eco_spares.txt $(METAL_WORK)/eco_nets.txt $(METAL_WORK)/eco_final_drc.rpt $(METAL_RESULTS)/
	mv $(METAL_WORK)/6_1_fill.odb $@

eco-metal-route: $(METAL_RESULTS)/6_1_fill.odb

eco-metal-finish: eco-metal-route
	$(METAL_ORFS) do-6_final.sdc do-6_report
	$(METAL_ORFS) do-gds
	$(MAKE) --no-print-directory eco-metal-final-def

eco-metal-final-def:
	LAYOUT_DB=$(METAL_RESULTS)/6_final.odb LAYOUT_DEF=$(METAL_RESULTS)/6_final.def LAYOUT_FINAL=1 \
	  $(PINNED) $(LAYPNR) -exit flow/write_def.tcl > $(METAL_LOGS)/final_def.log 2>&1 \
	  || (tail -20 $(METAL_LOGS)/final_def.log; exit 1)

eco-metal: eco-src eco-metal-finish

# eqcheck of the ECO's newest database against the patched RTL, in two proofs: the resynthesized patched
# netlist against the RTL with the stages of its synthesis, then the ECO's netlist against that netlist gate
# for gate, scan held off and the scan outputs taken off both. Against the RTL directly, with the stages of
# either synthesis, the search found no relation between the registers in 2,346 s (runs/eco-04).
METAL_EQ_DATABASE = $(firstword $(shell ls -t $(wildcard $(addprefix $(METAL_RESULTS)/,6_final.odb 6_1_fill.odb)) 2>/dev/null))
METAL_EQ_BUILD := build/eco1/eq-metal
METAL_EQ_ROOT := $(abspath $(METAL_EQ_BUILD))
METAL_EQ_MAKE = $(MAKE) --no-print-directory EQ_BUILD=$(METAL_EQ_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  EQ_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) EQ_STAGES=$(ECO_ROOT)/synth/stages EQ_DATABASE=$(METAL_EQ_DATABASE)

eco-metal-eq: $(ECO_SRC)/rtl.patched $(ECO_SYNTH_NETLIST)
	test -n "$(METAL_EQ_DATABASE)" || (echo "no database in $(METAL_RESULTS)"; exit 1)
	$(METAL_EQ_MAKE) eq-synth
	rm -f $(METAL_EQ_ROOT)/netlist/ventnor_ila.v
	$(METAL_EQ_MAKE) $(METAL_EQ_ROOT)/netlist/ventnor_ila.v $(METAL_EQ_ROOT)/ref/ventnor_ila_scan_removed.v
	mkdir -p $(METAL_EQ_ROOT)/gates
	$(PYTHON) tools/eqcheck_strip_ports.py $(ECO_SYNTH_NETLIST) $(METAL_EQ_ROOT)/gates/synth.v scan_out
	cp $(METAL_EQ_ROOT)/ref/ventnor_ila_scan_removed.v.boxes $(METAL_EQ_ROOT)/gates/synth.v.boxes
	$(EQ_RUN) --work $(METAL_EQ_ROOT)/eco --ref $(METAL_EQ_ROOT)/gates/synth.v \
	  --netlist $(METAL_EQ_ROOT)/netlist/ventnor_ila.v --remove-port scan_out --constant scan_en=0 $(EQ_LIBERTY)

# the routed checks of the ECO's database in each mode (flow/route_check.tcl, with the load step's rule
# report), and the rules report on the spliced layout, held against tb/pending as the block's are
METAL_CHECK_DIR := $(FLOW_ROOT)/check/metal1

define metal_check_mode
	CHECK_MODE=$(1) CHECK_SDC=constraints/ventnor_ila_$(1).sdc CHECK_DB=$(METAL_RESULTS)/6_1_fill.odb \
	  CHECK_OUT=$(METAL_CHECK_DIR)/$(1).txt CHECK_DRC=$(METAL_RESULTS)/eco_final_drc.rpt PLATFORM_DIR=$(FLOW_PLATFORM) \
	  CONSTRAINTS_DIR=$(abspath constraints) $(PINNED) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/route_check.tcl \
	  > $(METAL_CHECK_DIR)/$(1).log 2>&1 || (tail -20 $(METAL_CHECK_DIR)/$(1).log; exit 1)

endef

eco-metal-route-check: $(METAL_RESULTS)/6_1_fill.odb
	mkdir -p $(METAL_CHECK_DIR)
	$(foreach mode,$(CHECK_MODES),$(call metal_check_mode,$(mode)))
	$(PYTHON) scripts/rules_report.py $(METAL_WORK)/eco_final.def --platform $(FLOW_PLATFORM) > $(METAL_CHECK_DIR)/rules.log; \
	  status=$$?; cat $(METAL_CHECK_DIR)/rules.log; test $$status -le 1
	awk '/^RULE/ { print "rules_" $$2, $$3 }' $(METAL_CHECK_DIR)/rules.log > $(METAL_CHECK_DIR)/rules.txt
	$(PYTHON) flow/route_verdict.py tb/pending $(foreach mode,$(CHECK_MODES),$(METAL_CHECK_DIR)/$(mode).txt) \
	  $(METAL_CHECK_DIR)/rules.txt

endif
