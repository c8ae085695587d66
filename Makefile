# Ventnor-ILA: make ci is the test command; make signoff rebuilds every result and runs sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ventnor_ila.toml

include tools/tools.mk
include tools/simulation.mk
include tools/equivalence.mk
include tools/views.mk

.PHONY: all ci design-check model-test bench unit-bench model checks-selftest signoff signoff-early
.PHONY: signoff-rtl own-checks power-groups clean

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

# targets that the sign-off command does not measure
own-checks:
	$(PYTHON) scripts/rules_report.py $(FLOW_RESULTS)/6_final.def --platform $(FLOW_PLATFORM)
	$(PYTHON) scripts/slvt_share.py $(FLOW_RESULTS)/6_final.def
	NETLIST=$(FLOW_RESULTS)/6_final.v SPEF=$(FLOW_RESULTS)/6_final.spef sta -no_init -exit scripts/clock_report.tcl
	scripts/scan_flush.sh $(FLOW_RESULTS)/6_final.v build/checks/scan
	scripts/reset_x.sh

# the landing check, about 30 minutes
ci: design-check model-test unit-bench checks-selftest signoff-rtl
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory eq-final

# every result from a clean checkout, then the whole sign-off; SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory final-def
	$(MAKE) --no-print-directory eq-final
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory hold-classes worst-paths
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)
	$(PYTHON) scripts/macro_drop.py build/signoff/ventnor_ila/ir
	$(MAKE) --no-print-directory power-groups power-report

# workload power by group, from sign-off's power check
power-groups:
	$(PYTHON) scripts/power_groups.py build/signoff/ventnor_ila/power build/signoff/ventnor_ila/activity/activity.tcl \
	  --liberty $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib --liberty $(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x32.lib \
	  --csv build/power_groups.csv

clean:
	rm -rf build/*
