#!/bin/bash
set -euo pipefail

# Usage: tools/equiv_netlists.sh GOLDEN_NETLIST CANDIDATE_NETLIST TOP WORK CLOCKS LIBERTY...
# CLOCKS is a comma-separated list of the top's clock inputs.
golden=$1
candidate=$2
top=$3
work=$(realpath -m "$4")
clocks=$5
shift 5

rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# JOB
# Registers are paired one to one by name, since both netlists come from one synthesis of one RTL. With several
# clocks the control rule is off, so crossings and glitches are not judged, and the clock of the SPI target's
# held data passes through the test-mode clock selection, which the job lets stand.
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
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
  echo "registers: paired"
  echo "clock: [${clocks}]"
  echo "control_rule: off"
  echo "logic_that_cancels: allow"
  echo "budget_wall_s: 900"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
} > "$work/job.yaml"

# The folder must be real, since eqcheck refuses a path through a symbolic link.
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
echo "EQUIVALENCE PASS: $candidate equals $golden ($top)"
