#!/usr/bin/env bash
# usage: scripts/selftest_floorplan.sh [PLACED_DEF [GLOBAL_DEF]], with FLOW_PLATFORM naming the flow's kit copy
# The floorplan check must pass a placed layout and fail each copy of it that breaks one port register or spare
# rule. The copies are edited as text, and every edit is made on cluster 0 or on one named register.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/ventnor_ila/base
placed=${1:-$results/3_place.def}
global=${2:-$results/3_3_place_gp.def}
platform=${FLOW_PLATFORM:-$root/build/flow/platform/asap7}
work=$root/build/checks/floorplan-selftest
mkdir -p "$work"
rm -f "$work"/*.def "$work"/*.log
cd "$root" || exit 2

passed=0
failed=0

# expect NAME WANTED TEXT PLACED GLOBAL [PENDING]: WANTED is pass (exit 0) or fail (exit 1 and a MISS line holding
# TEXT); PENDING replaces tb/pending
expect() {
  local name=$1 wanted=$2 text=$3
  python3 flow/check_floorplan.py --config flow/config.mk --platform "$platform" --def "$4" --gp-def "$5" \
    --pending "${6:-tb/pending}" > "$work/$name.log" 2>&1
  local status=$?
  local got=other
  [[ $status -eq 0 ]] && got=pass
  [[ $status -eq 1 ]] && got=fail
  if [[ $got == "$wanted" ]] && { [[ -z $text ]] || grep "^MISS" "$work/$name.log" | grep -qF -- "$text"; }; then
    passed=$((passed + 1))
    echo "ok      $name: $got as expected"
  else
    failed=$((failed + 1))
    echo "WRONG   $name: wanted $wanted${text:+ with '$text'}, got exit $status (see $work/$name.log)"
  fi
  # the misses the case was made for, and a count of the others
  grep "^MISS" "$work/$name.log" | grep -F -- "$text" | sed 's/^/          /' | head -4
  local others=$(grep "^MISS" "$work/$name.log" | grep -cvF -- "${text:-MISS}")
  [[ $others -gt 0 ]] && echo "          and $others other misses"
}

cp "$placed" "$work/good.def" || exit 2
cp "$global" "$work/good_gp.def" || exit 2
good=$work/good.def
good_gp=$work/good_gp.def

expect good pass "" "$good" "$good_gp"
grep -E "^(port registers|spares|utilization|PENDING)" "$work/good.log" | sed 's/^/          /'

# the farthest port register, moved 20 um further into the die from the edge nearest to it
register=$(sed -n 's/^port registers: .* (\(.*\))$/\1/p' "$work/good.log")
name=$register awk '
  /^UNITS DISTANCE MICRONS/ { um = $4 }
  /^DIEAREA/ { width = $7; height = $8 }
  $2 == ENVIRON["name"] && $5 == "PLACED" {
    across = $7 < width - $7 ? $7 : width - $7
    along = $8 < height - $8 ? $8 : height - $8
    if (across < along) $7 += ($7 < width / 2 ? 20 : -20) * um
    else $8 += ($8 < height / 2 ? 20 : -20) * um
  }
  { print }' "$good" > "$work/port_far.def"
expect port_far fail "port register $register stands" "$work/port_far.def" "$good_gp"

# cluster 0 without its XOR
sed '/^ *- spare_0_xor_0 /d' "$good" > "$work/no_xor.def"
expect no_xor fail "cluster 0 holds 0 xor cells" "$work/no_xor.def" "$good_gp"

# a tie cell with one load too many, and an input on no tie
sed -e 's/ ( spare_0_xor_0 A )//' -e 's/( spare_0_tielo_0 L )/& ( spare_0_xor_0 A )/' "$good" > "$work/tie_over.def"
expect tie_over fail "tie cell spare_0_tielo_0 drives 9 inputs" "$work/tie_over.def" "$good_gp"
sed 's/ ( spare_0_xor_0 A )//' "$good" > "$work/untied.def"
expect untied fail "spare input spare_0_xor_0 A is on no net" "$work/untied.def" "$good_gp"

# a spare inverter driving the XOR, as a change would
sed -e 's/ ( spare_0_xor_0 A )//' -e '/^NETS /a\    - spare_0_change ( spare_0_inv_0 Y ) ( spare_0_xor_0 A ) + USE SIGNAL ;' \
  "$good" > "$work/output_load.def"
expect output_load fail "spare output spare_0_inv_0 Y is not open" "$work/output_load.def" "$good_gp"

# cluster 0 taken out of its bin, and moved two bins east, in the global placement
sed '/^ *- spare_0_/d' "$good_gp" > "$work/bin_empty_gp.def"
expect bin_empty fail "holds 0 spare clusters" "$good" "$work/bin_empty_gp.def"
awk '/^UNITS DISTANCE MICRONS/ { um = $4 } $2 ~ /^spare_0_/ && $5 == "PLACED" { $7 += 40 * um } { print }' \
  "$good_gp" > "$work/bin_moved_gp.def"
expect bin_moved fail "holds 0 spare clusters" "$good" "$work/bin_moved_gp.def"

# every spare twice, the copies in clusters numbered from 1000
awk '$2 ~ /^spare_/ && $5 == "PLACED" { print; split($2, part, "_"); $2 = "spare_" (part[2] + 1000) "_" part[3] "_" part[4] }
  { print }' "$good" > "$work/spares_doubled.def"
expect spares_doubled fail "of the standard cell area, more than 2%" "$work/spares_doubled.def" "$good_gp"

# no spare within 40 um of the counter registers
awk 'function distance(a, b) { return a > b ? a - b : b - a }
  /^UNITS DISTANCE MICRONS/ { um = $4 }
  NR == FNR { if ($2 ~ /^u_regs\.(dropped|timeout)_count/ && $5 == "PLACED") { x[++n] = $7; y[n] = $8 }; next }
  $2 ~ /^spare_/ && $5 == "PLACED" { for (i = 1; i <= n; i++) if (distance($7, x[i]) + distance($8, y[i]) <= 40 * um) next }
  { print }' "$good" "$good" > "$work/counters_bare.def"
expect counters_bare fail "of the counters fall short" "$work/counters_bare.def" "$good_gp"

expect no_global_def fail "No such file" "$good" "$work/no_such.def"

# the utilization miss fails the check unless the pending list holds it
: > "$work/pending_empty"
expect utilization_unlisted fail "floorplan_utilization" "$good" "$good_gp" "$work/pending_empty"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
