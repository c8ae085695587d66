# hand-off views of the routed block; the top Makefile includes this file after tools.mk

VIEWS_DIR ?= build/views
VIEWS_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_CPUS ?= 8-14

VIEWS_ROOT := $(abspath $(VIEWS_DIR))
VIEWS_WORK := $(VIEWS_ROOT)/work
VIEWS_CORNERS := slow fast typical
VIEWS_MODES := func shift

# libraries of a corner: slow, fast or typical
VIEWS_LIB_DIR = $(FLOW_PLATFORM)/lib/NLDM
VIEWS_MACRO_LIBS = $(VIEWS_LIB_DIR)/fakeregfile_128x64.lib $(VIEWS_LIB_DIR)/fakeram7_256x32.lib
views_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
views_families = AO_$(1)_nldm_211120.lib.gz INVBUF_$(1)_nldm_220122.lib.gz OA_$(1)_nldm_211120.lib.gz \
  SEQ_$(1)_nldm_220123.lib SIMPLE_$(1)_nldm_211120.lib.gz
views_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_,$(call views_families,$(vt)_$(call views_kit_corner,$(1))))) \
  $(VIEWS_MACRO_LIBS)

# extraction rules of each corner; the kit has one set, so the three files hold the same parasitics
VIEWS_RCX_slow ?= $(FLOW_PLATFORM)/rcx_patterns.rules
VIEWS_RCX_fast ?= $(FLOW_PLATFORM)/rcx_patterns.rules
VIEWS_RCX_typical ?= $(FLOW_PLATFORM)/rcx_patterns.rules

VIEWS_LAYPNR = VIEWS_DIR=$(VIEWS_ROOT) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) \
  VIEWS_PLATFORM=$(FLOW_PLATFORM) taskset -c $(VIEWS_CPUS) $(LAYPNR) -no_init -threads 1 -exit

VIEWS_ABSTRACT := $(addprefix $(VIEWS_ROOT)/ventnor_ila.,lef v)
VIEWS_LIBERTY_FILES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ROOT)/ventnor_ila_$(corner).lib)
VIEWS_SPEF_FILES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ROOT)/ventnor_ila_$(corner).spef)
VIEWS_SDC_FILES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ROOT)/ventnor_ila_$(mode)_$(corner).sdc))

.PHONY: views views-clean model-check

views: $(VIEWS_ROOT)/ventnor_ila.gds $(VIEWS_ABSTRACT) $(VIEWS_WORK)/reserved_tracks.txt $(VIEWS_LIBERTY_FILES) \
  $(VIEWS_SPEF_FILES) $(VIEWS_SDC_FILES) $(VIEWS_ROOT)/ventnor_ila_rules.txt

$(VIEWS_ROOT)/ventnor_ila.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_ABSTRACT) &: $(VIEWS_DATABASE) tools/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_LAYPNR) tools/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || (rm -f $(VIEWS_ABSTRACT); tail -20 $(VIEWS_WORK)/abstract.log; exit 1)

$(VIEWS_WORK)/reserved_tracks.txt: $(VIEWS_ROOT)/ventnor_ila.lef scripts/reserved_tracks.py
	$(PYTHON) scripts/reserved_tracks.py $< --platform $(FLOW_PLATFORM) > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	cat $@

# the layout's product-rule counts; a nonzero count is written too, with every place, and left to own-checks
$(VIEWS_ROOT)/ventnor_ila_rules.txt: $(VIEWS_DEF) scripts/rules_report.py
	mkdir -p $(@D)
	$(PYTHON) scripts/rules_report.py $< --platform $(FLOW_PLATFORM) --all > $@.part; test $$? -le 1
	mv $@.part $@

# The sign-off modes made self-contained: the interface constraints inlined, without the port drivers, which
# the chip's own cells replace and which no model may count into its arcs, and without the sign-off script,
# whose at_mean_arrival each session defines for itself.
$(VIEWS_WORK)/%.sdc: constraints/ventnor_ila_%.sdc constraints/ventnor_ila_interfaces.sdc
	mkdir -p $(@D)
	sed -e '\|^source constraints/ventnor_ila_interfaces.sdc$$|{' -e 'r constraints/ventnor_ila_interfaces.sdc' \
	  -e 'd' -e '}' $< | grep -v -e '^set_driving_cell' -e '^source /opt/signoff/sdc.tcl$$' > $@
	! grep -q '^source ' $@

# one session a corner: with several corners loaded, every model takes the slow clock-to-output
$(VIEWS_ROOT)/ventnor_ila_%.lib $(VIEWS_ROOT)/ventnor_ila_%.spef $(VIEWS_WORK)/clocks_%.txt &: \
  $(VIEWS_DATABASE) $(VIEWS_WORK)/func.sdc tools/views_timing.tcl
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_RCX_RULES=$(VIEWS_RCX_$*) \
	  $(VIEWS_LAYPNR) tools/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || (rm -f $(VIEWS_ROOT)/ventnor_ila_$*.lib $(VIEWS_ROOT)/ventnor_ila_$*.spef $(VIEWS_WORK)/clocks_$*.txt; \
	      tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1)
	cat $(VIEWS_WORK)/clocks_$*.txt

# hand-off constraints of a mode at a corner, read back on the netlist: a warning while reading fails them
define views_sdc_rule
$(VIEWS_ROOT)/ventnor_ila_$(1)_$(2).sdc: $(VIEWS_WORK)/$(1).sdc $(VIEWS_WORK)/clocks_$(2).txt $(VIEWS_ROOT)/ventnor_ila.v \
  tools/views_sdc.tcl tools/views_sdc_check.tcl
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$$@.part VIEWS_LIBERTY="$$(call views_liberty,$(2))" \
	  $$(VIEWS_LAYPNR) tools/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_WORK)/sdc_$(1)_$(2).log; exit 1)
	VIEWS_SDC=$$@.part VIEWS_LIBERTY="$$(call views_liberty,$(2))" $$(VIEWS_LAYPNR) tools/views_sdc_check.tcl \
	  > $(VIEWS_WORK)/sdc_$(1)_$(2)_check.log 2>&1 || (tail -20 $(VIEWS_WORK)/sdc_$(1)_$(2)_check.log; exit 1)
	sed -n '/^views: reading/,/^views: read /p' $(VIEWS_WORK)/sdc_$(1)_$(2)_check.log | grep -q '^views: read '
	! sed -n '/^views: reading/,/^views: read /p' $(VIEWS_WORK)/sdc_$(1)_$(2)_check.log | grep -iE 'warning|error'
	! grep -nwE 'get_pins|get_cells|get_nets|-reference_pin' $$@.part
	mv $$@.part $$@

endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

# the timing models against the block's own timing of its netlist and parasitics, at one slew and load
MODEL_CHECK_CORNERS := slow fast
MODEL_CHECK_SLEW ?= 40
MODEL_CHECK_LOAD ?= 5

$(VIEWS_WORK)/ports_%.txt: $(VIEWS_ROOT)/ventnor_ila.v $(VIEWS_ROOT)/ventnor_ila_%.spef $(VIEWS_ROOT)/ventnor_ila_func_%.sdc \
  tools/views_ports.tcl
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_SLEW=$(MODEL_CHECK_SLEW) VIEWS_LOAD=$(MODEL_CHECK_LOAD) \
	  $(VIEWS_LAYPNR) tools/views_ports.tcl > $(VIEWS_WORK)/ports_$*.log 2>&1 || (rm -f $@; tail -20 $(VIEWS_WORK)/ports_$*.log; exit 1)

model-check: $(foreach corner,$(MODEL_CHECK_CORNERS),$(VIEWS_WORK)/ports_$(corner).txt $(VIEWS_ROOT)/ventnor_ila_$(corner).lib)
	status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	  $(PYTHON) scripts/model_check.py --liberty $(VIEWS_ROOT)/ventnor_ila_$$corner.lib \
	    --timing $(VIEWS_WORK)/ports_$$corner.txt --sdc $(VIEWS_ROOT)/ventnor_ila_func_$$corner.sdc || status=1; \
	done; exit $$status

views-clean:
	rm -rf $(VIEWS_ROOT)
