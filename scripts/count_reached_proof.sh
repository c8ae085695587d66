#!/usr/bin/env bash
# usage: scripts/count_reached_proof.sh [--bad] [build folder]
# Proves that ila_count_reached gives count >= limit for every pair of 32-bit values. --bad proves a copy
# whose low half loses its equal case instead, so the proof must fail. Exit 0 when proved, 1 when not,
# 2 when it cannot be judged.
set -u

bad=0
if [[ ${1:-} == --bad ]]; then
  bad=1
  shift
fi
cd "$(dirname "$0")/.." || exit 2
build=$(realpath -m "${1:-build/proofs/count_reached}")
source_file=rtl/ila_count_reached.sv
miter=model/compare/count_reached_equiv.sv

for path in "$source_file" "$miter"; do
  [[ -f $path ]] || { echo "count_reached_proof: error: $path is missing" >&2; exit 2; }
done
command -v sby > /dev/null || { echo "count_reached_proof: error: sby is not installed" >&2; exit 2; }
rm -rf "$build"
mkdir -p "$build"
cp "$source_file" "$miter" "$build/"

if [[ $bad -eq 1 ]]; then
  old='(half_greater[0] | half_equal[0])'
  grep -qF -- "$old" "$build/ila_count_reached.sv" || { echo "count_reached_proof: error: '$old' is not in the compare" >&2; exit 2; }
  sed -i 's/(half_greater\[0\] | half_equal\[0\])/half_greater[0]/' "$build/ila_count_reached.sv"
fi

cat > "$build/count_reached.sby" <<EOT
[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read -formal ila_count_reached.sv
read -formal count_reached_equiv.sv
prep -top count_reached_equiv

[files]
ila_count_reached.sv
count_reached_equiv.sv
EOT

(cd "$build" && timeout 300 sby -f count_reached.sby > sby.log 2>&1)
status=$?
tail -n 2 "$build/sby.log"
if grep -q "DONE (PASS" "$build/sby.log"; then
  echo "count_reached_proof: PROVED"
  exit 0
elif grep -q "DONE (FAIL" "$build/sby.log"; then
  echo "count_reached_proof: FAILED"
  exit 1
fi
echo "count_reached_proof: error: no answer (sby exit $status)" >&2
exit 2
