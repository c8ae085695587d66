# equivalence of the netlists with the RTL; the top Makefile includes this file after tools.mk

EQ_BUILD ?= build/eq
EQ_CPUS ?= 8-14
EQ_THREADS ?= 4
EQ_WALL ?= 3600

EQ_ROOT := $(abspath $(EQ_BUILD))
EQ_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(dir $(SYNTH_NETLIST))stages

# the newest database of the flow, or a netlist given on the command line; CI's flow ends at routing and
# can leave an older 6_final.odb behind
EQ_DATABASE ?= $(firstword $(shell ls -t $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)) 2>/dev/null))
EQ_FINAL_WRITTEN := $(EQ_ROOT)/netlist/ventnor_ila.v
EQ_NETLIST ?= $(EQ_FINAL_WRITTEN)

EQ_LIB_DIR = $(FLOW_PLATFORM)/lib/NLDM
EQ_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(EQ_LIB_DIR)/fakeregfile_128x64.lib $(EQ_LIB_DIR)/fakeram7_256x32.lib

EQ_RUN = taskset -c $(EQ_CPUS) tools/eqcheck_run.sh --threads $(EQ_THREADS) --wall $(EQ_WALL)

.PHONY: eq-synth eq-final eq-clean

$(EQ_ROOT)/ref/ventnor_ila.v: $(RTL_FILES) | kit
	mkdir -p $(@D)
	$(GATESYN) ref --top ventnor_ila $(addprefix --lib ,$(EQ_LIBERTY)) --ignore-assertions \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; exit 1)

# the chains drive scan_out only in the layout, where the RTL ties it low
$(EQ_ROOT)/ref/ventnor_ila_scan_removed.v: $(RTL_FILES) | kit
	mkdir -p $(@D)
	$(GATESYN) ref --top ventnor_ila $(addprefix --lib ,$(EQ_LIBERTY)) --ignore-assertions --remove-port scan_out \
	  --findings $(@D)/findings_scan_removed.txt -o $@ $(RTL_FILES) > $(@D)/ref_scan_removed.log 2>&1 \
	  || (cat $(@D)/ref_scan_removed.log; exit 1)

$(EQ_FINAL_WRITTEN): $(EQ_DATABASE)
	test -n "$<" || (echo "no placed or routed database in $(FLOW_RESULTS)"; exit 1)
	mkdir -p $(@D)
	EQ_DATABASE=$(abspath $<) EQ_NETLIST=$@ taskset -c $(EQ_CPUS) $(LAYPNR) -no_init -threads 1 -exit \
	  tools/eqcheck_netlist.tcl > $(@D)/netlist.log 2>&1 || (cat $(@D)/netlist.log; exit 1)

eq-synth: $(EQ_ROOT)/ref/ventnor_ila.v $(EQ_SYNTH_NETLIST)
	$(EQ_RUN) --work $(EQ_ROOT)/synth --ref $< --netlist $(EQ_SYNTH_NETLIST) --hints $(EQ_STAGES) $(EQ_LIBERTY)

# scan_en held low makes every scan flop load D; its chain output leaves the comparison with scan_out
eq-final: $(EQ_ROOT)/ref/ventnor_ila_scan_removed.v $(EQ_NETLIST)
	$(EQ_RUN) --work $(EQ_ROOT)/final --ref $< --netlist $(EQ_NETLIST) --hints $(EQ_STAGES) \
	  --remove-port scan_out --constant scan_en=0 $(EQ_LIBERTY)

eq-clean:
	rm -rf $(EQ_ROOT)
