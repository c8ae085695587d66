#!/usr/bin/env bash
# usage: scripts/run_unit_bench.sh [--writer-rtl FILE] [build folder] [bench ...]
# Benches: correlator16, correlator64 (the correlator at LAGS 16 and 64) and writer (the bin writer at LAGS 48);
# all three without names. --writer-rtl runs the writer bench against another copy of the bin writer.
# The simulator comes from SIM4_RUN and SIM4_ERRORS. Exit 1 when a bench fails, 2 when one cannot be judged.
set -u

writer_rtl=rtl/ila_corr_writer.sv
if [[ ${1:-} == --writer-rtl ]]; then
  [[ $# -ge 2 ]] || { echo "run_unit_bench: error: --writer-rtl needs a file" >&2; exit 2; }
  writer_rtl=$(realpath -m "$2")
  shift 2
fi
cd "$(dirname "$0")/.." || exit 2
build=${1:-build/unit}
[[ $# -gt 0 ]] && shift
benches=("$@")
[[ ${#benches[@]} -eq 0 ]] && benches=(correlator16 correlator64 writer)
run_timeout=${BENCH_TIMEOUT:-600}

if [[ -z ${SIM4_RUN:-} || -z ${SIM4_ERRORS:-} ]]; then
  echo "run_unit_bench: error: SIM4_RUN and SIM4_ERRORS must name the four-state simulator" >&2
  exit 2
fi
for path in rtl/ila_pkg.sv tb/ila_correlator_tb.sv tb/ila_corr_writer_tb.sv "$writer_rtl"; do
  [[ -f $path ]] || { echo "run_unit_bench: error: $path is missing" >&2; exit 2; }
done

status=0
for bench in "${benches[@]}"; do
  dir=$build/$bench
  mkdir -p "$dir"
  case $bench in
    correlator16 | correlator64)
      args=(--top ila_correlator_tb -GLAGS=${bench#correlator} -y rtl -y tb/models rtl/ila_pkg.sv
            tb/ila_correlator_tb.sv)
      shown="ERROR|BENCH|LAGS|window started|full$"
      ;;
    writer)
      args=(--top ila_corr_writer_tb rtl/ila_pkg.sv "$writer_rtl" tb/ila_corr_writer_tb.sv)
      shown="ERROR|BENCH|LAGS|window"
      ;;
    *)
      echo "run_unit_bench: error: no bench $bench" >&2
      exit 2
      ;;
  esac

  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout "$run_timeout" $SIM4_RUN "${args[@]}" > "$dir/run.log" 2>&1
  exit_status=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  grep -E "$shown" "$dir/run.log" | head -40

  # BENCH FAIL is a failed bench; a run that ends without its verdict cannot be judged
  if grep -q "^BENCH FAIL" "$dir/run.log"; then
    echo "$bench: FAIL in $ms ms"
    [[ $status -eq 0 ]] && status=1
  elif ! grep -q "^BENCH PASS" "$dir/run.log"; then
    echo "$bench: no verdict (exit $exit_status in $ms ms), see $dir/run.log"
    status=2
  elif [[ $exit_status -ne 0 ]] || grep -q -E "$SIM4_ERRORS" "$dir/run.log"; then
    grep -m 5 -E "$SIM4_ERRORS" "$dir/run.log"
    echo "$bench: FAIL, simulator exit $exit_status in $ms ms"
    [[ $status -eq 0 ]] && status=1
  else
    echo "$bench: pass in $ms ms"
  fi
done

exit $status
