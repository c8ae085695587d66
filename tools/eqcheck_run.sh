#!/usr/bin/env bash
# usage: eqcheck_run.sh --work DIR --ref REF.v --netlist NET.v [--hints DIR] [--remove-port PORT]..
#                       [--constant NAME=VALUE].. [--wall SECONDS] [--threads N] LIBERTY..
set -euo pipefail

tools=$(dirname "$(realpath "$0")")
work=""
reference=""
netlist=""
hints=""
wall=3600
threads=4
ports=()
constants=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --ref) reference=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --hints) hints=$2; shift 2 ;;
    --remove-port) ports+=("$2"); shift 2 ;;
    --constant) constants+=("$2"); shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) break ;;
  esac
done
if [[ -z $work || -z $reference || -z $netlist || $# -eq 0 ]]; then
  sed -n '2,3p' "$0" | cut -c3-
  exit 5
fi

# the checker refuses paths through a link and inputs in its own folder, so it runs in the resolved
# folder with every input copied one level below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
cp "$reference" "$work/in/ref.v"
cp "$reference.boxes" "$work/in/ref.v.boxes"
if [[ ${#ports[@]} -gt 0 ]]; then
  python3 "$tools/eqcheck_strip_ports.py" "$netlist" "$work/in/net.v" "${ports[@]}"
else
  cp "$netlist" "$work/in/net.v"
fi

# without the stages of synthesis the search found no proof of the final netlist in 300 s, so a missing
# folder stops the check at once rather than after its whole budget
hint_list=""
if [[ -n $hints && -f $hints/hints.lec ]]; then
  cp -r "$hints" "$work/in/stages"
  hint_list="'in/stages'"
elif [[ -n $hints ]]; then
  echo "eqcheck_run: no stages in $hints; synthesize again to write them" >&2
  exit 5
fi

liberty_list=""
for library in "$@"; do
  liberty_list+="${liberty_list:+, }'$(realpath "$library")'"
done

constant_list=""
for constant in "${constants[@]}"; do
  constant_list+="${constant_list:+, }${constant%%=*}: ${constant#*=}"
done

sed -e "s|@TOP@|ventnor_ila|" -e "s|@LIBERTY@|$liberty_list|" -e "s|@HINTS@|$hint_list|" \
  -e "s|@CONSTANTS@|$constant_list|" -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
  "$tools/eqcheck_job.yaml" > "$work/job.yaml"

cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|PASS|diagnosis' eqcheck.out | cut -c1-400 || true
echo "eqcheck_run: exit $status after $((SECONDS - start)) s in $work"
exit $status
