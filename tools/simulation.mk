# Simulation in Poppy, with Verilator kept for the build that sign-off runs. The top Makefile includes this file
# after tools.mk, which sets SIM4.

SIM_SEED ?= 1
SIM_CPUS ?= 8-11
SIM_PINNED = taskset -c $(SIM_CPUS)

# one call compiles and runs: -f FILES --top TOP, -GNAME=VALUE for the top's parameters, then plusargs
export SIM4_RUN ?= $(SIM4) --seed $(SIM_SEED)

# routed netlists start from X with the kit's cell models, whose specify blocks are left out
export SIM4_GATES ?= $(SIM4_RUN) -nospecify

# Poppy's own error lines; $error and failed assertions also make it exit 1
export SIM4_ERRORS ?= ^(ERROR|FATAL):

# the top-level testbench as an executable, as sign-off builds it
export SIM_BUILD ?= verilator --binary --timing -j 4 -Wno-fatal

.PHONY: bench-verilator

bench-verilator:
	$(SIM_PINNED) scripts/run_bench.sh --executable build/tb-verilator

# memory enables and register activity over the workload run. A full dump of the design is about 2 GB, so a
# first run stops at once for the hierarchy alone, and a second top then dumps only the registers and ports
# read; the stopped run exits 1 even when all went well.
ACTIVITY_DIR ?= build/activity
ACTIVITY_RUN = $(SIM_PINNED) $(SIM4_RUN) -f $(ACTIVITY_DIR)/files.f --top ventnor_ila_tb +vcd_arrays

.PHONY: workload-activity

workload-activity:
	mkdir -p $(ACTIVITY_DIR)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  > $(ACTIVITY_DIR)/files.f
	rm -f $(ACTIVITY_DIR)/hierarchy.vcd $(ACTIVITY_DIR)/workload.vcd
	$(ACTIVITY_RUN) -vcd $(ACTIVITY_DIR)/hierarchy.vcd -timeout 1 +test=workload +period_ns=0.625 \
	  > $(ACTIVITY_DIR)/hierarchy.log 2>&1 || grep -q enddefinitions $(ACTIVITY_DIR)/hierarchy.vcd
	python3 scripts/workload_activity.py probe $(ACTIVITY_DIR)/hierarchy.vcd $(ACTIVITY_DIR)/probe.sv \
	  --dump $(ACTIVITY_DIR)/workload.vcd
	$(ACTIVITY_RUN) $(ACTIVITY_DIR)/probe.sv --top workload_activity_probe +test=workload +period_ns=0.625 \
	  > $(ACTIVITY_DIR)/workload.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/workload.log; exit 1)
	grep -qx "BENCH PASS" $(ACTIVITY_DIR)/workload.log || (tail -20 $(ACTIVITY_DIR)/workload.log; exit 1)
	ls -l $(ACTIVITY_DIR)/workload.vcd
	python3 scripts/workload_activity.py report $(ACTIVITY_DIR)/workload.vcd --text $(ACTIVITY_DIR)/activity.txt \
	  --csv $(ACTIVITY_DIR)/activity.csv > /dev/null
	cat $(ACTIVITY_DIR)/activity.txt
