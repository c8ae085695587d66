#!/usr/bin/env bash
# usage: scripts/run_bench.sh [--executable] [--design FILE] [build folder] [plusargs entry ...]
# Each entry runs in the four-state simulator (SIM4_RUN, with its error lines in SIM4_ERRORS). With --executable
# the bench is built once by SIM_BUILD, the simulator that sign-off uses, and every entry runs that executable.
# --design takes the sources and runs from another design.json, such as that of the patched copy.
set -euo pipefail

cd "$(dirname "$0")/.."
executable=0
design=design.json
if [ "${1:-}" = --executable ]; then
  executable=1
  shift
fi
if [ "${1:-}" = --design ]; then
  design=$2
  shift 2
fi
build=${1:-build/tb}
shift || true
run_timeout=${BENCH_TIMEOUT:-600}
mkdir -p "$build"

if [ $executable -eq 1 ] && [ -z "${SIM_BUILD:-}" ]; then
  echo "run_bench: error: SIM_BUILD is not set to the simulator's build command" >&2
  exit 2
fi
if [ $executable -eq 0 ] && { [ -z "${SIM4_RUN:-}" ] || [ -z "${SIM4_ERRORS:-}" ]; }; then
  echo "run_bench: error: SIM4_RUN and SIM4_ERRORS must name the four-state simulator" >&2
  exit 2
fi

# sources, bench top and runs from design.json, else from the layout of the repository
if [ -f "$design" ]; then
  read_design() {
    python3 -c "import json; d = json.load(open('$design')); print('\n'.join(map(str, $1)))"
  }
  mapfile -t files < <(read_design 'd["files"] + d["bench"]["files"]')
  mapfile -t runs < <(read_design 'd["bench"]["plusargs"]')
  top=$(read_design '[d["bench"]["top"]]')
  period=$(read_design '[d["clocks"][0]["period_ns"]]')
else
  files=(rtl/ila_pkg.sv)
  for f in rtl/*.sv tb/models/*.sv; do
    [ "$f" = rtl/ila_pkg.sv ] || files+=("$f")
  done
  files+=(tb/ila_tb_pkg.sv tb/ila_tb_host.sv tb/ila_tb_peer.sv tb/ventnor_ila_tb.sv)
  top=ventnor_ila_tb
  runs=(+test=workload +test=trims +test=window +test=solver +test=ring1 +test=ring3 +test=ring8
        +test=frames +test=registers +test=core_reset +test=reg_reset +test=counters)
  period=0.625
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi
for f in "${files[@]}"; do
  [ -f "$f" ] || { echo "run_bench: error: $f is missing" >&2; exit 2; }
done

if [ $executable -eq 1 ]; then
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 1800 $SIM_BUILD --top-module "$top" -Mdir "$build/obj" -o "$top" "${files[@]}" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  }
  printf "build %d ms\n" $(( ($(date +%s%N) - start) / 1000000 ))
else
  printf '%s\n' "${files[@]}" > "$build/files.f"
fi

failed=0
all_start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_.,=-]/_}.log"
  start=$(date +%s%N)
  status=0
  if [ $executable -eq 1 ]; then
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$build/obj/$top" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    errors="%Error"
  else
    # shellcheck disable=SC2086
    timeout "$run_timeout" $SIM4_RUN -f "$build/files.f" --top "$top" $run "+period_ns=$period" > "$log" 2>&1 \
      || status=$?
    errors=$SIM4_ERRORS
  fi
  ms=$(( ($(date +%s%N) - start) / 1000000 ))

  # the executable's closing report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E -e "BENCH FAIL" -e "$errors" "$log"; then
    printf "%-24s pass  %6d ms\n" "$name" "$ms"
  else
    reason=$(grep -m 1 -E -e "BENCH FAIL" -e "$errors" "$log" || echo "$last")
    [ $status -eq 124 ] && reason="timed out after $run_timeout s"
    printf "%-24s FAIL  %6d ms  exit %d  %s\n" "$name" "$ms" "$status" "$reason"
    failed=1
  fi
done
printf "all runs %d ms\n" $(( ($(date +%s%N) - all_start) / 1000000 ))
exit $failed
