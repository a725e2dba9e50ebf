#!/bin/bash
# Runs make signoff's steps in order: the early steps in the background from the start, the sign-off runs one
# at a time, and after a run the group of own steps that reads it, beside the next run.
# Arguments: the early steps, which run one after another beside the sign-off runs, then one word per sign-off
# run, its own steps joined to it with '+'.
set -u
make_command=${MAKE:-make}
log=${STEPS_LOG:?}
early=$1
shift

rm -rf "$log"
mkdir -p "$log"

step() {
  if $make_command --no-print-directory "$1" > "$log/$1.log" 2>&1; then
    echo "PASS  $1"
  else
    echo "FAIL  $1"
    tail -20 "$log/$1.log"
  fi
}

# EARLY STEPS
( for target in $early; do step "$target"; done ) > "$log/group_early.txt" 2>&1 &

# SIGN-OFF RUNS
for item in "$@"; do
  run=${item%%+*}
  if $make_command --no-print-directory "$run"; then
    echo "PASS  $run" | tee "$log/group_$run.txt"
  else
    echo "FAIL  $run" | tee "$log/group_$run.txt"
  fi
  if [ "$item" != "$run" ]; then
    rest=${item#*+}
    ( for own in ${rest//+/ }; do step "$own"; done ) > "$log/group_after_$run.txt" 2>&1 &
  fi
done
wait

# VERDICT
cat "$log"/group_early.txt "$log"/group_after_*.txt
passed=$(cat "$log"/group_*.txt | grep -c '^PASS ')
failed=$(cat "$log"/group_*.txt | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
test "$failed" -eq 0
