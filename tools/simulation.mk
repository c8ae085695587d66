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
