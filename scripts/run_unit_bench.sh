#!/usr/bin/env bash
# Builds and runs the correlator testbench at LAGS 16 and 64. Usage: scripts/run_unit_bench.sh [build folder]
set -u

cd "$(dirname "$0")/.."
build=${1:-build/unit}
status=0

for lags in 16 64; do
  dir=$build/lags$lags
  mkdir -p "$dir"

  if ! verilator --binary --timing -j 4 \
      --top-module ila_correlator_tb -GLAGS=$lags -Mdir "$dir" \
      -y rtl -y tb/models rtl/ila_pkg.sv tb/ila_correlator_tb.sv >"$dir/build.log" 2>&1; then
    echo "LAGS $lags: build failed, see $dir/build.log"
    status=1
    continue
  fi

  "$dir/Vila_correlator_tb" | tee "$dir/run.log" | grep -E "ERROR|BENCH|LAGS|window started|full$"
  if ! grep -q "^BENCH PASS" "$dir/run.log"; then
    echo "LAGS $lags: no BENCH PASS"
    status=1
  fi
done

exit $status
