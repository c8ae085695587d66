#!/usr/bin/env bash
# usage: scripts/selftest_checks.sh [WORK_DIR], with SIM4, SIM4_RUN, SIM4_GATES and SIM4_ERRORS set as make sets them
# Each check must pass its good case and fail its bad ones. The cases come from tests/cases/checks/make_cases.py,
# except the bin writer's, which is a copy of the RTL changed at run time.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/checks
work=${1:-$root/build/checks/selftest}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"
cd "$root" || exit 2

passed=0
failed=0

# expect NAME WANTED COMMAND...: WANTED is pass (exit 0) or fail (exit 1); any other exit is a broken check
expect() {
  local name=$1 wanted=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local got=other
  [[ $status -eq 0 ]] && got=pass
  [[ $status -eq 1 ]] && got=fail
  if [[ $got == "$wanted" ]]; then
    passed=$((passed + 1))
    echo "ok      $name: $got as expected"
  else
    failed=$((failed + 1))
    echo "WRONG   $name: wanted $wanted, got exit $status (see $work/$name.log)"
  fi
  grep -E "^(RULE|FIGURE)|FAIL|error" "$work/$name.log" | sed 's/^/          /' | head -8
}

# rules report
for case in good reserved_track trunk_m3 padding; do
  wanted=fail
  [[ $case == good ]] && wanted=pass
  expect "rules_$case" $wanted python3 scripts/rules_report.py "$cases/rules_$case.def" --platform "$kit" --clock core_clk
done
expect rules_missing_def other python3 scripts/rules_report.py "$cases/no_such.def" --platform "$kit"

# clock tree
for case in good skewed; do
  wanted=fail
  [[ $case == good ]] && wanted=pass
  expect "clock_$case" $wanted env NETLIST="$cases/clock_$case.v" SPEF="$cases/clock_$case.spef" \
    sta -no_init -exit scripts/clock_report.tcl
done
expect clock_missing_spef fail env NETLIST="$cases/clock_good.v" SPEF="$cases/no_such.spef" \
  sta -no_init -exit scripts/clock_report.tcl

# SLVT share
expect slvt_good pass python3 scripts/slvt_share.py "$cases/slvt_good.v"
expect slvt_high fail python3 scripts/slvt_share.py "$cases/slvt_high.v"
expect slvt_missing other python3 scripts/slvt_share.py "$cases/no_such.v"

# scan flush
for case in good broken mixed no_enable; do
  wanted=fail
  [[ $case == good ]] && wanted=pass
  expect "scan_$case" $wanted scripts/scan_flush.sh "$cases/scan_$case.v" "$work/scan_$case"
done

# reset without unknown outputs
for case in good unreset; do
  wanted=fail
  [[ $case == good ]] && wanted=pass
  expect "reset_x_$case" $wanted scripts/reset_x.sh "$cases/reset_x_$case.sv" -- "$work/reset_x_$case"
done

# bin writer bench, on the RTL and on a copy without the 32-bit saturation
expect writer_good pass scripts/run_unit_bench.sh "$work/writer_good" writer
mutant=$work/writer_unsaturated/ila_corr_writer.sv
mkdir -p "$(dirname "$mutant")"
sed "s/<= saturate(\(.*\));/<= 32'(\1);/" rtl/ila_corr_writer.sv > "$mutant"
if cmp -s rtl/ila_corr_writer.sv "$mutant"; then
  failed=$((failed + 1))
  echo "WRONG   writer_unsaturated: the saturation was not found in rtl/ila_corr_writer.sv"
else
  expect writer_unsaturated fail scripts/run_unit_bench.sh --writer-rtl "$mutant" "$work/writer_unsaturated" writer
  grep -m 4 "^ERROR" "$work/writer_unsaturated.log" | sed 's/^/          /'
fi

# the solver's reset proof, and the same proof with a fault that changes an output
expect solver_reset_proof pass scripts/solver_reset_proof.sh "$work/solver_reset_good"
expect solver_reset_proof_bad fail scripts/solver_reset_proof.sh --bad "$work/solver_reset_bad"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
