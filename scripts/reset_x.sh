#!/usr/bin/env bash
# usage: SIM4="<four-state simulator command>" scripts/reset_x.sh [DESIGN_FILE...] [-- WORK_DIR]
# Without design files the RTL and the macro and clock gate models are simulated.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=build/checks/reset_x
files=()
while [[ $# -gt 0 ]]; do
  if [[ $1 == -- ]]; then
    work=$2
    shift 2
  else
    files+=("$1")
    shift
  fi
done

if [[ -z ${SIM4:-} ]]; then
  echo "reset_x: error: SIM4 is not set to the four-state simulator command" >&2
  exit 2
fi
if [[ ${#files[@]} -eq 0 ]]; then
  files=("$root/rtl/ila_pkg.sv")
  for path in "$root"/rtl/*.sv; do
    [[ $path == */ila_pkg.sv ]] || files+=("$path")
  done
  files+=("$root"/tb/models/*.sv)
fi
for path in "${files[@]}"; do
  [[ -f $path ]] || { echo "reset_x: error: $path is missing" >&2; exit 2; }
done

mkdir -p "$work"
printf '%s\n' "${files[@]}" "$root/tb/ila_reset_x_tb.sv" > "$work/files.f"

# shellcheck disable=SC2086
$SIM4 -f "$work/files.f" --top ila_reset_x_tb > "$work/sim.log" 2>&1
status=$?
grep -iE "RESET X|error" "$work/sim.log" | head -20
if [[ $status -ne 0 ]] || ! grep -q "^RESET X PASS" "$work/sim.log"; then
  echo "reset_x: FAIL (simulator exit $status, see $work/sim.log)"
  exit 1
fi
echo "reset_x: PASS"
