# Functional ECO of release 1.2: synthesis of the patched copy by gatesyn with the release's script and
# settings, and the ECO stage (flow/eco.tcl) run by laypnr in the flow's setting, as variant eco1 of the
# routed block of release 1.1. The top Makefile includes this file after tools.mk and makes the patched copy.

ECO_ROOT := $(abspath build/eco1)
ECO_SRC := $(ECO_ROOT)/src
ECO_SYNTH_NETLIST := $(ECO_ROOT)/synth/ventnor_ila.v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_RESULTS := $(FLOW_ROOT)/results/asap7/ventnor_ila/eco1
ECO_LOGS := $(FLOW_ROOT)/logs/asap7/ventnor_ila/eco1

ECO_ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/eco1_config.mk) FLOW_VARIANT=eco1 WORK_HOME=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_ROOT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/route_layers.tcl) PLATFORM_TCL=$(abspath tools/repair_hooks.tcl)

.PHONY: eco-synth eco-route eco-finish eco-final-def eco-eq

eco-synth: $(ECO_SYNTH_NETLIST)

# the same script, constraints, libraries and thread count as the release's synthesis
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/rtl.patched constraints/ventnor_ila_flow.sdc tools/synth.tcl | kit
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_PLATFORM) CONSTRAINTS_DIR=$(abspath constraints) SYNTH_THREADS=$(FLOW_THREADS) \
	  $(PINNED) $(GATESYN) tools/synth.tcl $@ $(dir $@) constraints/ventnor_ila_flow.sdc $(ECO_RTL_FILES) \
	  > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(dir $@)synth.log

# the ECO stage reads a copy of the release's routed and hold-repaired database and writes 5_route.odb of
# variant eco1, from which the finishing stages run as for the release
$(ECO_RESULTS)/5_4_eco.done: $(FLOW_RESULTS)/5_4_hold_eco.done $(ECO_SYNTH_NETLIST) flow/eco.tcl flow/eco_netlist.py \
    flow/eco1_config.mk tools/eco_netlist.tcl
	rm -f $@
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_4_base.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_4_base.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ROUTE_LAYERS_TCL=$(abspath tools/route_layers.tcl) ECO_NETLIST_TCL=$(abspath tools/eco_netlist.tcl) \
	  ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) ECO_HOLD_ARGS=-hold_missed_only > /dev/null
	test -f $@ || (tail -20 $(ECO_LOGS)/5_4_eco.log; exit 1)

eco-route: $(ECO_RESULTS)/5_4_eco.done

eco-finish: eco-route
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	$(MAKE) --no-print-directory eco-final-def

eco-final-def:
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_FINAL=1 \
	  $(PINNED) $(LAYPNR) -exit flow/write_def.tcl > $(ECO_LOGS)/final_def.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/final_def.log; exit 1)

# eqcheck of the ECO's newest database (CI's ends at the ECO stage, make signoff's after finishing) against
# the patched RTL, with scan held off as for the release's netlist
ECO_EQ_DATABASE = $(firstword $(shell ls -t $(wildcard $(addprefix $(ECO_RESULTS)/,6_final.odb 5_route.odb)) 2>/dev/null))

eco-eq:
	test -n "$(ECO_EQ_DATABASE)" || (echo "no routed database in $(ECO_RESULTS)"; exit 1)
	$(MAKE) --no-print-directory eq-final EQ_BUILD=build/eco1/eq RTL_FILES="$(ECO_RTL_FILES)" \
	  EQ_DATABASE=$(ECO_EQ_DATABASE) EQ_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) EQ_STAGES=$(ECO_ROOT)/synth/stages
