#!/usr/bin/env bash
# usage: scripts/run_unit_bench.sh [--writer-rtl FILE] [--memory-rtl DIR] [--sources DIR] [build folder] [bench ...]
# Benches: correlator16, correlator64 (the correlator at LAGS 16 and 64), writer (the bin writer at LAGS 48),
# memories (both memory wrappers with their clock gates), registers (the register file), trim-control (the trim
# control of the trim path), corr-pass (the correlator's pass control), stats (the statistics engine), bank (its
# bank engine), slots (its slot table), sender (its frame sender), indirect (its indirect reads), corr-start
# (the window start rule: the register file with the pass control) and ring (statistics engines in a ring, run once
# for each of its cases reset, link and staggered); all fourteen without names. --writer-rtl runs
# the writer bench against another copy of the bin writer, --memory-rtl the memories bench against copies of the
# wrappers and the clock gate in DIR, each file missing there taken from the sources, and --sources every bench
# against a copy of rtl/ and tb/ in DIR (the models stay those of tb/models). BENCH_SEED (1) seeds the traffic of
# every bench but the correlator and writer benches.
# The simulator comes from SIM4_RUN and SIM4_ERRORS. Exit 1 when a bench fails, 2 when one cannot be judged.
set -u

writer_rtl=
memory_rtl=
sources=.
while [[ ${1:-} == --* ]]; do
  [[ $# -ge 2 ]] || { echo "run_unit_bench: error: $1 needs an argument" >&2; exit 2; }
  case $1 in
    --writer-rtl) writer_rtl=$(realpath -m "$2") ;;
    --memory-rtl) memory_rtl=$(realpath -m "$2") ;;
    --sources) sources=$2 ;;
    *) echo "run_unit_bench: error: no option $1" >&2; exit 2 ;;
  esac
  shift 2
done
cd "$(dirname "$0")/.." || exit 2
[[ -n $writer_rtl ]] || writer_rtl=$sources/rtl/ila_corr_writer.sv
build=${1:-build/unit}
[[ $# -gt 0 ]] && shift
benches=("$@")
[[ ${#benches[@]} -eq 0 ]] && benches=(correlator16 correlator64 writer memories registers trim-control corr-pass stats
                                        bank slots sender indirect corr-start ring)
run_timeout=${BENCH_TIMEOUT:-600}

if [[ -z ${SIM4_RUN:-} || -z ${SIM4_ERRORS:-} ]]; then
  echo "run_unit_bench: error: SIM4_RUN and SIM4_ERRORS must name the four-state simulator" >&2
  exit 2
fi

memory_files=()
for name in ila_clock_gate ila_ram_1r1w_128x64 ila_ram_1rw_256x32; do
  if [[ -n $memory_rtl && -f $memory_rtl/$name.sv ]]; then
    memory_files+=("$memory_rtl/$name.sv")
  else
    memory_files+=("$sources/rtl/$name.sv")
  fi
done
memory_files+=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram7_256x32.sv)

[[ -z $memory_rtl || -d $memory_rtl ]] || { echo "run_unit_bench: error: $memory_rtl is no folder" >&2; exit 2; }
for path in "$sources/rtl/ila_pkg.sv" "$sources/rtl/ila_clock_gate.sv" "$sources/tb/ila_correlator_tb.sv" \
    "$sources/tb/ila_corr_writer_tb.sv" "$sources/tb/ila_ram_gate_tb.sv" "$writer_rtl" "${memory_files[@]}"; do
  [[ -f $path ]] || { echo "run_unit_bench: error: $path is missing" >&2; exit 2; }
done

status=0
for bench in "${benches[@]}"; do
  dir=$build/$bench
  mkdir -p "$dir"
  runs=("")
  case $bench in
    correlator16 | correlator64)
      args=(--top ila_correlator_tb -GLAGS=${bench#correlator} -y "$sources/rtl" -y tb/models "$sources/rtl/ila_pkg.sv"
            "$sources/tb/ila_correlator_tb.sv")
      shown="ERROR|BENCH|LAGS|window started|full$"
      ;;
    writer)
      args=(--top ila_corr_writer_tb "$sources/rtl/ila_pkg.sv" "$sources/rtl/ila_clock_gate.sv" "$writer_rtl"
            tb/models/ICGx1_ASAP7_75t_R.sv "$sources/tb/ila_corr_writer_tb.sv")
      shown="ERROR|BENCH|LAGS|window|gated"
      ;;
    memories)
      args=(--top ila_ram_gate_tb "${memory_files[@]}" "$sources/tb/ila_ram_gate_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks|skipped"
      ;;
    registers)
      for path in rtl/ila_pkg.sv rtl/ila_clock_gate.sv rtl/ila_regs.sv tb/ila_regs_tb.sv; do
        [[ -f $sources/$path ]] || { echo "run_unit_bench: error: $sources/$path is missing" >&2; exit 2; }
      done
      args=(--top ila_regs_tb "$sources/rtl/ila_pkg.sv" "$sources/rtl/ila_clock_gate.sv" "$sources/rtl/ila_regs.sv"
            tb/models/ICGx1_ASAP7_75t_R.sv "$sources/tb/ila_regs_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks"
      ;;
    trim-control)
      args=(--top ila_trim_control_tb "$sources/rtl/ila_trim_address.sv" "$sources/rtl/ila_trim_control.sv"
            "$sources/tb/ila_trim_control_tb.sv"
            "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks"
      ;;
    corr-pass)
      for path in rtl/ila_pkg.sv rtl/ila_corr_pass.sv tb/ila_corr_pass_tb.sv; do
        [[ -f $sources/$path ]] || { echo "run_unit_bench: error: $sources/$path is missing" >&2; exit 2; }
      done
      args=(--top ila_corr_pass_tb "$sources/rtl/ila_pkg.sv" "$sources/rtl/ila_corr_pass.sv"
            "$sources/tb/ila_corr_pass_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks|LAGS"
      ;;
    corr-start)
      for path in rtl/ila_pkg.sv rtl/ila_clock_gate.sv rtl/ila_regs.sv rtl/ila_corr_pass.sv tb/ila_corr_start_tb.sv; do
        [[ -f $sources/$path ]] || { echo "run_unit_bench: error: $sources/$path is missing" >&2; exit 2; }
      done
      args=(--top ila_corr_start_tb "$sources/rtl/ila_pkg.sv" "$sources/rtl/ila_clock_gate.sv"
            "$sources/rtl/ila_regs.sv" "$sources/rtl/ila_corr_pass.sv" tb/models/ICGx1_ASAP7_75t_R.sv
            "$sources/tb/ila_corr_start_tb.sv")
      shown="ERROR|BENCH|checks|LAGS"
      ;;
    stats)
      args=(--top ila_stats_tb -y "$sources/rtl" -y tb/models "$sources/rtl/ila_pkg.sv" "$sources/tb/ila_stats_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks|chip"
      ;;
    bank)
      args=(--top ila_stats_bank_tb "$sources/rtl/ila_clock_gate.sv" "$sources/rtl/ila_stats_bank.sv"
            "$sources/rtl/ila_stats_divider.sv" tb/models/ICGx1_ASAP7_75t_R.sv "$sources/tb/ila_stats_bank_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks"
      ;;
    slots)
      args=(--top ila_stats_slots_tb "$sources/rtl/ila_clock_gate.sv" "$sources/rtl/ila_count_reached.sv" "$sources/rtl/ila_stats_slots.sv"
            tb/models/ICGx1_ASAP7_75t_R.sv "$sources/tb/ila_stats_slots_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks|gated"
      ;;
    sender)
      args=(--top ila_stats_tx_tb "$sources/rtl/ila_clock_gate.sv" "$sources/rtl/ila_count_reached.sv" "$sources/rtl/ila_stats_tx.sv"
            tb/models/ICGx1_ASAP7_75t_R.sv "$sources/tb/ila_stats_tx_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks|gated"
      ;;
    indirect)
      args=(--top ila_stats_indirect_tb "$sources/rtl/ila_stats_indirect.sv" "$sources/tb/ila_stats_indirect_tb.sv" "+seed=${BENCH_SEED:-1}")
      shown="ERROR|BENCH|seed|checks"
      ;;
    ring)
      args=(--top ila_stats_ring_tb -y "$sources/rtl" -y tb/models "$sources/rtl/ila_pkg.sv" "$sources/tb/ila_stats_ring_tb.sv"
            "+seed=${BENCH_SEED:-1}")
      runs=(+case=reset +case=link +case=staggered)
      shown="ERROR|BENCH|seed|checks|chips|recovery|start|alone|link|banks"
      ;;
    *)
      echo "run_unit_bench: error: no bench $bench" >&2
      exit 2
      ;;
  esac

  # a bench of several cases runs once for each, and passes only with a verdict of its own from every run
  start=$(date +%s%N)
  : > "$dir/run.log"
  exit_status=0
  for run in "${runs[@]}"; do
    # shellcheck disable=SC2086
    timeout "$run_timeout" $SIM4_RUN "${args[@]}" $run >> "$dir/run.log" 2>&1
    run_status=$?
    [[ $run_status -ne 0 ]] && exit_status=$run_status
  done
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  grep -E "$shown" "$dir/run.log" | head -$(( 40 * ${#runs[@]} ))

  # BENCH FAIL is a failed bench; a run that ends without its verdict cannot be judged
  if grep -q "^BENCH FAIL" "$dir/run.log"; then
    echo "$bench: FAIL in $ms ms"
    [[ $status -eq 0 ]] && status=1
  elif [[ $(grep -c "^BENCH PASS" "$dir/run.log") -ne ${#runs[@]} ]]; then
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
