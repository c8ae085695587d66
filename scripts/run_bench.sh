#!/usr/bin/env bash
# usage: scripts/run_bench.sh [build folder] [plusargs entry ...]
set -euo pipefail

cd "$(dirname "$0")/.."
build=${1:-build/tb}
shift || true
mkdir -p "$build"

# sources, bench top and runs from design.json, else from the layout of the repository
if [ -f design.json ]; then
  read_design() {
    python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(map(str, $1)))"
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
  files+=(tb/ila_tb_pkg.sv)
  for f in tb/*.sv; do
    case "$f" in
      tb/ila_tb_pkg.sv | tb/ila_correlator_tb.sv) ;;
      *) files+=("$f") ;;
    esac
  done
  top=ventnor_ila_tb
  runs=(+test=workload +test=trims +test=window +test=solver +test=ring1 +test=ring3 +test=ring8
        +test=frames +test=registers +test=core_reset +test=reg_reset)
  period=0.714
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" \
  -Mdir "$build/obj" -o "$top" "${files[@]}" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
}

failed=0
all_start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_.,=-]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $run "+period_ns=$period" > "$log" 2>&1 || true
  ms=$(( ($(date +%s%N) - start) / 1000000 ))

  # the simulator's closing report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    printf "%-24s pass  %6d ms\n" "$name" "$ms"
  else
    printf "%-24s FAIL  %6d ms  %s\n" "$name" "$ms" "$(grep -m 1 "BENCH FAIL" "$log" || echo "$last")"
    failed=1
  fi
done
printf "all runs %d ms\n" $(( ($(date +%s%N) - all_start) / 1000000 ))
exit $failed
