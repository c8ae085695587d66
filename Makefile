# Ventnor-ILA: make ci is the test command; make signoff rebuilds every result and runs sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ventnor_ila.toml

include tools/tools.mk
include tools/eqcheck.mk
include tools/views.mk

.PHONY: all ci design-check model-test bench unit-bench model checks-selftest signoff signoff-early clean

all: bench unit-bench model-test

design-check:
	$(PYTHON) scripts/design_json.py --check

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	scripts/run_bench.sh build/tb

unit-bench:
	scripts/run_unit_bench.sh build/unit

# the ring models run outside CI
model:
	$(MAKE) -C model/ring

checks-selftest:
	scripts/selftest_checks.sh

signoff-early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def

clean:
	rm -rf build/*
