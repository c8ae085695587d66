#!/usr/bin/env bash
# usage: scripts/solver_reset_proof.sh [--bad] [build folder]
# Proves by k-induction that the solver's outputs do not depend on the reset of position_valid: a copy of
# rtl/ila_stats_solver.sv whose position_valid ignores the reset against the source itself. --bad also drops
# the clear of done in the copy, which changes an output, so the proof must fail. Exit 0 when proved, 1 when
# not, 2 when it cannot be judged.
set -u

bad=0
if [[ ${1:-} == --bad ]]; then
  bad=1
  shift
fi
cd "$(dirname "$0")/.." || exit 2
build=$(realpath -m "${1:-build/proofs/solver_reset}")
source_file=rtl/ila_stats_solver.sv
miter=model/solver/solver_reset_equiv.sv

for path in "$source_file" "$miter"; do
  [[ -f $path ]] || { echo "solver_reset_proof: error: $path is missing" >&2; exit 2; }
done
command -v sby > /dev/null || { echo "solver_reset_proof: error: sby is not installed" >&2; exit 2; }
rm -rf "$build"
mkdir -p "$build"

# the solver with its state brought out to probe ports, under a new name
probed() {
  local name=$1
  python3 - "$source_file" "$name" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
name = sys.argv[2]
ports = """  output logic        rejected,
  output logic [2:0]  probe_state,
  output logic        probe_valid,
  output logic        probe_first,
  output logic [23:0] probe_latest,
  output logic [23:0] probe_earliest,
  output logic [23:0] probe_position,
  output logic [19:0] probe_own_trim,
  output logic        probe_too_wide
);"""
assigns = """  assign probe_state = state;
  assign probe_valid = position_valid;
  assign probe_first = position_first;
  assign probe_latest = latest;
  assign probe_earliest = earliest;
  assign probe_position = position;
  assign probe_own_trim = own_trim;
  assign probe_too_wide = too_wide;

endmodule"""
for old, new in (("module ila_stats_solver (", f"module {name} ("),
                 ("  output logic        rejected\n);", ports),
                 ("\nendmodule", "\n" + assigns)):
    if text.count(old) != 1:
        sys.exit(f"solver_reset_proof: error: '{old.strip()}' is not found once in the solver")
    text = text.replace(old, new)
print(text, end="")
EOF
}

probed solver_gold > "$build/solver_gold.sv" || exit 2
probed solver_gate > "$build/solver_gate.sv" || exit 2

# position_valid takes its next value in reset too; with --bad, done is no longer cleared after a pulse
fault() {
  local old=$1 new=$2 count
  count=$(grep -cF -- "$old" "$build/solver_gate.sv")
  [[ $count -ge 1 ]] || { echo "solver_reset_proof: error: '$old' is not in the solver" >&2; exit 2; }
  python3 - "$build/solver_gate.sv" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
EOF
}
fault "      position_valid <= 1'b0;" "      position_valid <= (state == SCAN);"
if [[ $bad -eq 1 ]]; then
  fault "    end else begin
      done <= 1'b0;" "    end else begin"
fi

cp "$miter" "$build/"
cat > "$build/solver_reset.sby" <<EOF
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read -formal solver_gold.sv
read -formal solver_gate.sv
read -formal $(basename "$miter")
prep -top solver_reset_equiv

[files]
solver_gold.sv
solver_gate.sv
$(basename "$miter")
EOF

(cd "$build" && timeout 600 sby -f solver_reset.sby > sby.log 2>&1)
status=$?
tail -n 3 "$build/sby.log"
if grep -q "DONE (PASS" "$build/sby.log"; then
  echo "solver_reset_proof: PROVED"
  exit 0
elif grep -q "DONE (FAIL" "$build/sby.log"; then
  echo "solver_reset_proof: FAILED"
  exit 1
fi
echo "solver_reset_proof: error: no answer (sby exit $status)" >&2
exit 2
