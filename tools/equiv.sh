#!/bin/bash
set -euo pipefail

# Usage: tools/equiv.sh DESIGN_JSON NETLIST STAGES WORK LIBERTY...
design=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
shift 4

top=$(python3 flow/design_files.py "$design" top)
files=$(python3 flow/design_files.py "$design" files)
lib_args=()
for lib in "$@"; do
  lib_args+=(--lib "$lib")
done

rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The RTL, flat and unoptimised, with the SRAMs and clock gates as library cells.
gatesyn ref --top "$top" "${lib_args[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# CANDIDATE
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# JOB
# Scan is held off, since the chains are added after synthesis and the RTL has none.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in "$@"; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$(realpath "$lib")"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 900"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "EQUIVALENCE FAIL: exit $status (0 is a proof; 1 a difference; 2 no answer; 3 to 5 a refused input)"
  exit 1
fi
echo "EQUIVALENCE PASS: $netlist equals the RTL of $top"
