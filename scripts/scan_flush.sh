#!/usr/bin/env bash
# usage: scripts/scan_flush.sh NETLIST [WORK_DIR]
set -uo pipefail

netlist=${1:-}
work=${2:-build/checks/scan_flush}
jobs=${SCAN_FLUSH_JOBS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_libs=$flow_home/platforms/asap7/lib/NLDM
root=$(cd "$(dirname "$0")/.." && pwd)

if [[ -z $netlist || ! -f $netlist ]]; then
  echo "scan_flush: error: netlist '${netlist}' is missing" >&2
  exit 2
fi
mkdir -p "$work/liberty"

# cell models from the slow-corner Liberty functions, in a run-time copy outside the repository
libs=()
for path in "$kit_libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib*; do
  [[ -f $path ]] || { echo "scan_flush: error: no Liberty file matches $path" >&2; exit 2; }
  copy=$work/liberty/$(basename "${path%.gz}")
  if [[ ! -s $copy ]]; then
    if [[ $path == *.gz ]]; then zcat "$path" > "$copy"; else cp "$path" "$copy"; fi
  fi
  libs+=("$copy")
done
if [[ ! -s $work/cells.v ]]; then
  script=""
  for path in "${libs[@]}"; do script+="read_liberty -ignore_miss_func $path; "; done
  yosys -q -p "${script} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || {
    echo "scan_flush: error: cell models could not be written, see $work/cells.log" >&2
    exit 2
  }
fi

# chains as the netlist wires them
chain_args=()
for path in "${libs[@]}"; do chain_args+=(--liberty "$path"); done
python3 "$root/scripts/scan_flush_chains.py" "$netlist" "${chain_args[@]}" --plusargs "$work/plusargs.txt"
trace_status=$?
if [[ $trace_status -eq 2 || ! -s $work/plusargs.txt ]]; then
  exit 2
fi

# The Liberty gives no model of a clock gate, so every gate variant maps onto the project's own model.
# Fill, decap and tap cells have no ports and get empty modules.
python3 - "$netlist" "$work/cells.v" "$root/tb/models" > "$work/extra_cells.v" <<'EOF' || exit 2
import re, sys
from pathlib import Path
netlist, cells, models = sys.argv[1:4]
defined = set(re.findall(r"^module\s+(\w+)", Path(cells).read_text(), re.M))
defined |= {path.stem for path in Path(models).glob("*.sv")}
used = set(re.findall(r"^\s*([A-Za-z_]\w*_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
for master in sorted(used - defined):
    if master.startswith("ICG"):
        print(f"module {master} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
              f"  ICGx1_ASAP7_75t_R u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
        print(f"module {master};\nendmodule\n")
    else:
        sys.exit(f"scan_flush: error: no model for {master}")
EOF

verilator --binary --timing -j "$jobs" --top-module ila_scan_flush_tb --Mdir "$work/obj" -o flush \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  "$root/tb/ila_scan_flush_tb.sv" "$netlist" "$work/cells.v" "$work/extra_cells.v" "$root"/tb/models/*.sv \
  > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "scan_flush: error: the bench did not build, see $work/build.log" >&2
  exit 2
}

# shellcheck disable=SC2046
"$work/obj/flush" $(cat "$work/plusargs.txt") | tee "$work/sim.log"
if [[ $trace_status -ne 0 ]] || ! grep -q "^SCAN FLUSH PASS" "$work/sim.log"; then
  echo "scan_flush: FAIL"
  exit 1
fi
echo "scan_flush: PASS"
