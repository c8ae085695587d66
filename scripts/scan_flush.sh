#!/usr/bin/env bash
# usage: scripts/scan_flush.sh NETLIST [WORK_DIR]
# The netlist runs in the four-state simulator for netlists (SIM4_GATES, with its error lines in SIM4_ERRORS).
set -uo pipefail

netlist=${1:-}
work=${2:-build/checks/scan_flush}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_libs=$flow_home/platforms/asap7/lib/NLDM
kit_models=$flow_home/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)
run_timeout=${SCAN_FLUSH_TIMEOUT:-1200}

if [[ -z $netlist || ! -f $netlist ]]; then
  echo "scan_flush: error: netlist '${netlist}' is missing" >&2
  exit 2
fi
if [[ -z ${SIM4_GATES:-} || -z ${SIM4_ERRORS:-} ]]; then
  echo "scan_flush: error: SIM4_GATES and SIM4_ERRORS must name the four-state simulator" >&2
  exit 2
fi
mkdir -p "$work/liberty" "$work/cells"
work=$(cd "$work" && pwd)

# slow-corner Liberty for the chain trace, in a run-time copy outside the repository
libs=()
for path in "$kit_libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib*; do
  [[ -f $path ]] || { echo "scan_flush: error: no Liberty file matches $path" >&2; exit 2; }
  copy=$work/liberty/$(basename "${path%.gz}")
  if [[ ! -s $copy ]]; then
    if [[ $path == *.gz ]]; then zcat "$path" > "$copy"; else cp "$path" "$copy"; fi
  fi
  libs+=("$copy")
done

# The kit models only the RVT cells. The LVT and SLVT cells have the same function, so their models are
# copies with the cell names changed; the shared primitives are guarded against a second definition.
models=()
for path in "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
  [[ -f $path ]] || { echo "scan_flush: error: no cell model matches $path" >&2; exit 2; }
  models+=("$path")
  for vt in L SL; do
    copy=$work/cells/$(basename "${path/_RVT_/_${vt}VT_}")
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$path" > "$copy" || exit 2
    models+=("$copy")
  done
done

# chains as the netlist wires them
chain_args=()
for path in "${libs[@]}"; do chain_args+=(--liberty "$path"); done
python3 "$root/scripts/scan_flush_chains.py" "$netlist" "${chain_args[@]}" --plusargs "$work/plusargs.txt"
trace_status=$?
if [[ $trace_status -eq 2 || ! -s $work/plusargs.txt ]]; then
  exit 2
fi

# every cell of the netlist needs a model; the project's own models stand in for the macros alone
python3 - "$netlist" "$root/tb/models" "${models[@]}" > "$work/files.f" <<'EOF' || exit 2
import re, sys
from pathlib import Path
netlist, project_models, kit_models = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
defined = set()
for path in kit_models:
    defined |= set(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
macros = [path for path in sorted(project_models.glob("*.sv")) if "_ASAP7_75t_" not in path.stem]
defined |= {path.stem for path in macros}
text = Path(netlist).read_text(errors="replace")
defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
used = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
used -= {"module", "input", "output", "inout", "wire", "assign"}
missing = sorted(used - defined)
if missing:
    sys.exit(f"scan_flush: error: no model for {', '.join(missing[:10])}")
print("\n".join([str(Path(netlist).resolve())] + kit_models + [str(path) for path in macros]))
EOF
echo "$root/tb/ila_scan_flush_tb.sv" >> "$work/files.f"

# shellcheck disable=SC2046,SC2086
timeout "$run_timeout" $SIM4_GATES -f "$work/files.f" --top ila_scan_flush_tb $(cat "$work/plusargs.txt") \
  > "$work/sim.log" 2>&1
sim_status=$?
grep -E "^(chain|SCAN FLUSH)" "$work/sim.log"
if ! grep -q -E "^SCAN FLUSH (PASS|FAIL)" "$work/sim.log"; then
  tail -20 "$work/sim.log"
  echo "scan_flush: error: the bench ended without a verdict (exit $sim_status), see $work/sim.log" >&2
  exit 2
fi
if [[ $sim_status -ne 0 || $trace_status -ne 0 ]] || grep -q -E "$SIM4_ERRORS" "$work/sim.log" \
  || ! grep -q "^SCAN FLUSH PASS" "$work/sim.log"; then
  grep -m 5 -E "$SIM4_ERRORS" "$work/sim.log"
  echo "scan_flush: FAIL"
  exit 1
fi
echo "scan_flush: PASS"
