# Ventnor-ILA: make ci is the test command; make signoff rebuilds every result and runs sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ventnor_ila.toml

include tools/tools.mk
include tools/simulation.mk
include tools/equivalence.mk
include tools/eco.mk

# the hand-off views are the ECO's from release 1.2 on
VIEWS_DATABASE ?= $(ECO_RESULTS)/6_final.odb
VIEWS_DEF ?= $(ECO_RESULTS)/6_final.def
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
include tools/views.mk

.PHONY: all ci design-check model-test bench unit-bench model checks-selftest signoff signoff-early
.PHONY: signoff-rtl own-checks power-groups clean eco eco-src eco-bench eco-unit-bench eco-signoff-rtl eco-route-check
.PHONY: own-checks-eco eco-unit-bench-as-built

all: bench unit-bench model-test

design-check:
	$(PYTHON) scripts/design_json.py --check

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	$(SIM_PINNED) scripts/run_bench.sh build/tb

unit-bench:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit

# the ring models run outside CI
model:
	$(MAKE) -C model/ring

checks-selftest:
	scripts/selftest_checks.sh

signoff-early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff-early

# sources alone: lock, design.json, the bench, coverage and mutants
signoff-rtl:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-rtl

# targets that the sign-off command does not measure, on the release's layout and on the ECO's
own-checks:
	$(PYTHON) scripts/rules_report.py $(FLOW_RESULTS)/6_final.def --platform $(FLOW_PLATFORM)
	$(PYTHON) scripts/slvt_share.py $(FLOW_RESULTS)/6_final.def
	NETLIST=$(FLOW_RESULTS)/6_final.v SPEF=$(FLOW_RESULTS)/6_final.spef sta -no_init -exit scripts/clock_report.tcl
	scripts/scan_flush.sh $(FLOW_RESULTS)/6_final.v build/checks/scan
	scripts/reset_x.sh

own-checks-eco: $(ECO_SRC)/rtl.patched
	$(PYTHON) scripts/rules_report.py $(ECO_RESULTS)/6_final.def --platform $(FLOW_PLATFORM)
	$(PYTHON) scripts/slvt_share.py $(ECO_RESULTS)/6_final.def
	NETLIST=$(ECO_RESULTS)/6_final.v SPEF=$(ECO_RESULTS)/6_final.spef sta -no_init -exit scripts/clock_report.tcl
	scripts/scan_flush.sh $(ECO_RESULTS)/6_final.v build/checks/eco1/scan
	scripts/reset_x.sh $(ECO_SRC)/rtl/ila_pkg.sv $(filter-out %/ila_pkg.sv,$(ECO_RTL_FILES)) tb/models/*.sv \
	  -- build/checks/eco1/reset_x

# the landing check, about 30 minutes
ci: design-check model-test unit-bench checks-selftest signoff-rtl eco-src eco-unit-bench eco-signoff-rtl
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory eq-final
	$(MAKE) --no-print-directory eco-route eco-route-check
	$(MAKE) --no-print-directory eco-eq

# every result from a clean checkout, then the whole sign-off of release 1.1 and of the ECO; SIGNOFF_ARGS=--record
# renews the figures of both in runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory final-def
	$(MAKE) --no-print-directory eq-final
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory eco-finish
	$(MAKE) --no-print-directory eco-eq
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory own-checks-eco
	$(MAKE) --no-print-directory hold-classes worst-paths FLOW_RESULTS=$(ECO_RESULTS)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)
	$(PYTHON) scripts/macro_drop.py build/signoff/ventnor_ila/ir
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS)
	$(PYTHON) scripts/macro_drop.py build/signoff/ventnor_ila_eco1/ir
	$(MAKE) --no-print-directory power-groups power-report POWER_SIGNOFF=build/signoff/ventnor_ila_eco1 \
	  FLOW_RESULTS=$(ECO_RESULTS)

# workload power by group, from sign-off's power check (POWER_SIGNOFF, in tools.mk)
power-groups:
	$(PYTHON) scripts/power_groups.py $(POWER_SIGNOFF)/power $(POWER_SIGNOFF)/activity/activity.tcl \
	  --liberty $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib --liberty $(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x32.lib \
	  --csv build/power_groups.csv

# Functional ECO of release 1.2: the frozen sources stay as they are, and the patches in eco/ apply to a
# copy under build/eco1/src, with its own design.json
ECO_CONFIG := signoff/ventnor_ila_eco1.toml

.PHONY: eco-src

$(ECO_SRC)/rtl.patched: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(ECO_SRC)/rtl $@
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < eco/rtl.patch
	touch $@

$(ECO_SRC)/design.json: $(ECO_SRC)/rtl.patched eco/tests.patch $(wildcard tb/*.sv tb/models/*.sv) scripts/design_json.py
	rm -rf $(ECO_SRC)/tb
	cp -r tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < eco/tests.patch
	$(PYTHON) scripts/design_json.py --sources $(ECO_SRC) --run +test=counters

eco-src: $(ECO_SRC)/design.json

eco: eco-src eco-finish

# the patched top-level testbench on the patched RTL, and the register file's own bench
eco-bench: $(ECO_SRC)/design.json
	$(SIM_PINNED) scripts/run_bench.sh --design $(ECO_SRC)/design.json build/eco1/tb

eco-unit-bench: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-unit-bench-as-built

# the register file bench on the patched copy as it stands, which the ECO's planted faults change
eco-unit-bench-as-built:
	$(SIM_PINNED) scripts/run_unit_bench.sh --sources $(ECO_SRC) build/eco1/unit registers

eco-signoff-rtl: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco-rtl

# the routed checks of the ECO's database, held against signoff/pending as the release's are
eco-route-check:
	$(MAKE) --no-print-directory route-check FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(FLOW_ROOT)/reports/asap7/ventnor_ila/eco1 \
	  CHECK_DIR=$(FLOW_ROOT)/check/eco1

clean:
	rm -rf build/*
