# Ventnor-ILA: make ci is the test command; make signoff rebuilds every result and runs sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ventnor_ila_1600.toml
SIGNOFF_NAME := ventnor_ila_1600

include tools/tools.mk
include tools/simulation.mk
include tools/equivalence.mk
include tools/eco.mk
include tools/eco_metal.mk

include tools/views.mk

.PHONY: all ci design-check model-test bench unit-bench model checks-selftest signoff signoff-early
.PHONY: signoff-rtl own-checks power-groups clean eco eco-src eco-bench eco-route-check unit-bench-registers proof-solver-reset

all: bench unit-bench model-test

design-check:
	$(PYTHON) scripts/design_json.py --check

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	$(SIM_PINNED) scripts/run_bench.sh build/tb

unit-bench:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit

# the register file bench on the sources as they stand, which the planted faults change
unit-bench-registers:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit registers

# the other unit benches one by one, on the sources as they stand, which the planted faults change
.PHONY: unit-bench-trim-control unit-bench-corr-pass unit-bench-stats unit-bench-bank unit-bench-slots
.PHONY: unit-bench-indirect unit-bench-corr-start unit-bench-writer unit-bench-sender unit-bench-ring

unit-bench-trim-control:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit trim-control

unit-bench-corr-pass:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit corr-pass

unit-bench-stats:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit stats

unit-bench-bank:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit bank

unit-bench-slots:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit slots

unit-bench-sender:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit sender

unit-bench-writer:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit writer

unit-bench-indirect:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit indirect

unit-bench-corr-start:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit corr-start

unit-bench-ring:
	$(SIM_PINNED) scripts/run_unit_bench.sh build/unit ring

# the ring models run outside CI
model:
	$(MAKE) -C model/ring

checks-selftest:
	scripts/selftest_checks.sh

# the floorplan check on the placed layout, and on copies of it that break one rule each
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	FLOW_PLATFORM=$(FLOW_PLATFORM) scripts/selftest_floorplan.sh $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_3_place_gp.def

# spare cells of the routed layout by kind, and their clusters by region
.PHONY: spare-report
spare-report:
	$(PYTHON) scripts/spare_report.py $(FLOW_RESULTS)/6_final.def

# the lost reset of the solver's position_valid changes no output (k-induction, seen to fail with --bad)
proof-solver-reset:
	scripts/solver_reset_proof.sh

# the TIMEOUT compare equals count >= limit for every pair of values; a copy that loses a term must fail
.PHONY: proof-count-reached
proof-count-reached:
	scripts/count_reached_proof.sh
	scripts/count_reached_proof.sh --bad build/proofs/count_reached_bad; test $$? -eq 1

signoff-early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff-early

# sources alone: lock, design.json, the bench, coverage and mutants
signoff-rtl:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-rtl

# targets that the sign-off command does not measure, on the routed layout
own-checks:
	$(PYTHON) scripts/rules_report.py $(FLOW_RESULTS)/6_final.def --platform $(FLOW_PLATFORM)
	$(PYTHON) scripts/slvt_share.py $(FLOW_RESULTS)/6_final.def
	NETLIST=$(FLOW_RESULTS)/6_final.v SPEF=$(FLOW_RESULTS)/6_final.spef sta -no_init -exit scripts/clock_report.tcl
	scripts/scan_flush.sh $(FLOW_RESULTS)/6_final.v build/checks/scan
	scripts/reset_x.sh

# the landing check, about 30 minutes: the sources, then the flow at full size through detailed routing
ci: design-check model-test unit-bench proof-count-reached checks-selftest signoff-rtl
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory eq-final

# every result from a clean checkout: the block to GDS, its equivalence proof and own checks, the hand-off
# views, and the whole sign-off; SIGNOFF_ARGS=--record renews the block's figures in runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory final-def
	$(MAKE) --no-print-directory eq-final
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory hold-classes worst-paths
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)
	$(PYTHON) scripts/macro_drop.py build/signoff/$(SIGNOFF_NAME)/ir
	$(MAKE) --no-print-directory power-groups power-report gate-enables
	$(MAKE) --no-print-directory port-windows

# every data port end with 10 ps of setup at the slow corner and of hold at the fast one, on sign-off's
# parasitics under the func constraints
PORT_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
.PHONY: port-windows
port-windows:
	NETLIST=$(FLOW_RESULTS)/6_final.v SPEF_SLOW=$(PORT_SIGNOFF)/parasitics/SS.spef SPEF_FAST=$(PORT_SIGNOFF)/parasitics/FF.spef \
	  sta -no_init -exit scripts/port_windows.tcl > build/port_windows.log 2>&1; status=$$?; \
	  grep -E '^(CLASS|WINDOW|MISS|RESET|port_windows)' build/port_windows.log; exit $$status

# the port step's correlation table measured anew on this build: every port end on the flow's extraction and on
# sign-off's parasitics, then the table by port group in build/port_correlation.tcl, to compare with the
# committed flow/port_correlation.tcl. A miss under 10 ps still writes the ends; an error writes none.
.PHONY: port-correlation
port-correlation:
	rm -f build/port_ends_flow.txt build/port_ends_signoff.txt
	-NETLIST=$(FLOW_RESULTS)/6_final.v SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef SPEF_FAST=$(FLOW_RESULTS)/6_final.spef \
	  ENDS_OUT=build/port_ends_flow.txt sta -no_init -exit scripts/port_windows.tcl > build/port_ends_flow.log 2>&1
	-NETLIST=$(FLOW_RESULTS)/6_final.v SPEF_SLOW=$(PORT_SIGNOFF)/parasitics/SS.spef SPEF_FAST=$(PORT_SIGNOFF)/parasitics/FF.spef \
	  ENDS_OUT=build/port_ends_signoff.txt sta -no_init -exit scripts/port_windows.tcl > build/port_ends_signoff.log 2>&1
	$(PYTHON) scripts/port_correlation.py build/port_ends_flow.txt build/port_ends_signoff.txt "this build" \
	  > build/port_correlation.tcl
	cat build/port_correlation.tcl

# enable rate of every clock gate at its ENA pin on sign-off's workload activity
.PHONY: gate-enables
gate-enables:
	$(PYTHON) scripts/gate_enables.py $(POWER_SIGNOFF)/activity/activity.tcl --require u_data_gate.u_icg \
	  --require u_frame_gate.u_icg --require u_header_gate.u_icg | tee build/gate_enables.txt

# workload power by group, from sign-off's power check (POWER_SIGNOFF, in tools.mk)
power-groups:
	$(PYTHON) scripts/power_groups.py $(POWER_SIGNOFF)/power $(POWER_SIGNOFF)/activity/activity.tcl \
	  --liberty $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib --liberty $(FLOW_PLATFORM)/lib/NLDM/fakeram7_256x32.lib \
	  --csv build/power_groups.csv

# Functional ECO on the routed block: the sources stay as they are, and the patches of a later change, in eco/,
# apply to a copy under build/eco1/src with its own design.json. No change is pending, so eco/ holds none, and
# make eco then runs the procedure on the unchanged sources, which must change no cell.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/rtl.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < $(patch);)
	touch $@

$(ECO_SRC)/design.json: $(ECO_SRC)/rtl.patched scripts/design_json.py
	$(PYTHON) scripts/design_json.py --sources $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

eco: eco-src eco-finish

eco-bench: $(ECO_SRC)/design.json
	$(SIM_PINNED) scripts/run_bench.sh --design $(ECO_SRC)/design.json build/eco1/tb

# the routed checks of the functional ECO's database, held against tb/pending as the block's are
eco-route-check:
	$(MAKE) --no-print-directory route-check FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(FLOW_ROOT)/reports/asap7/ventnor_ila/eco1 \
	  CHECK_DIR=$(FLOW_ROOT)/check/eco1

clean:
	rm -rf build/*
