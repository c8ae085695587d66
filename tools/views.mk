# hand-off views of the routed block; the top Makefile includes this file after tools.mk

VIEWS_DIR ?= build/views
VIEWS_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_CPUS ?= 8-14

VIEWS_ROOT := $(abspath $(VIEWS_DIR))
VIEWS_WORK := $(VIEWS_ROOT)/work
VIEWS_LIB_DIR = $(FLOW_PLATFORM)/lib/NLDM
VIEWS_MACRO_LIBS = $(VIEWS_LIB_DIR)/fakeregfile_128x64.lib $(VIEWS_LIB_DIR)/fakeram7_256x32.lib
views_families = AO_$(1)_nldm_211120.lib.gz INVBUF_$(1)_nldm_220122.lib.gz OA_$(1)_nldm_211120.lib.gz \
  SEQ_$(1)_nldm_220123.lib SIMPLE_$(1)_nldm_211120.lib.gz
views_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_,$(call views_families,$(vt)_$(1)))) \
  $(VIEWS_MACRO_LIBS)

VIEWS_LAYPNR = VIEWS_DIR=$(VIEWS_ROOT) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) \
  VIEWS_SDC=$(VIEWS_WORK)/functional.sdc VIEWS_PLATFORM=$(FLOW_PLATFORM) \
  VIEWS_RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
  taskset -c $(VIEWS_CPUS) $(LAYPNR) -no_init -threads 1 -exit

VIEWS_ABSTRACT := $(addprefix $(VIEWS_ROOT)/ventnor_ila.,lef v sdc spef)
VIEWS_TIMING := $(addprefix $(VIEWS_ROOT)/ventnor_ila_,slow.lib fast.lib typical.lib)

.PHONY: views views-clean

views: $(VIEWS_ROOT)/ventnor_ila.gds $(VIEWS_ABSTRACT) $(VIEWS_TIMING)

$(VIEWS_ROOT)/ventnor_ila.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# the models take no port driver, which would count the slow library's buffer into every arc at
# every corner
$(VIEWS_WORK)/functional.sdc: constraints/ventnor_ila_func.sdc constraints/ventnor_ila_interfaces.sdc
	mkdir -p $(@D)
	sed -e '\|^source constraints/ventnor_ila_interfaces.sdc$$|{' -e 'r constraints/ventnor_ila_interfaces.sdc' \
	  -e 'd' -e '}' $< | grep -v '^set_driving_cell' > $@
	! grep -q '^source constraints/' $@

$(VIEWS_ABSTRACT) &: $(VIEWS_DATABASE) $(VIEWS_WORK)/functional.sdc tools/views_abstract.tcl
	VIEWS_LIBERTY="$(call views_liberty,SS)" $(VIEWS_LAYPNR) tools/views_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || (tail -20 $(VIEWS_WORK)/abstract.log; exit 1)

# one session a corner: with several corners loaded, every model takes the slow clock-to-output
$(VIEWS_ROOT)/ventnor_ila_slow.lib: VIEWS_LIBERTY = $(call views_liberty,SS)
$(VIEWS_ROOT)/ventnor_ila_fast.lib: VIEWS_LIBERTY = $(call views_liberty,FF)
$(VIEWS_ROOT)/ventnor_ila_typical.lib: VIEWS_LIBERTY = $(call views_liberty,TT)

$(VIEWS_TIMING): $(VIEWS_ROOT)/ventnor_ila_%.lib: $(VIEWS_ABSTRACT) tools/views_timing.tcl
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY)" $(VIEWS_LAYPNR) tools/views_timing.tcl \
	  > $(VIEWS_WORK)/timing_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1)

views-clean:
	rm -rf $(VIEWS_ROOT)
