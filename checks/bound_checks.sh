#!/bin/bash
# usage: checks/bound_checks.sh LEVEL OUT [PATCH ...], from the repository's root
# Runs every run of a chip's testbench with assertions bound into its units.
# The sign-off bench may not reach inside the design, so the bound files are
# added to a scratch copy of the bench, after any patches, and its runs are
# judged there by the sign-off command's bench check alone.
set -u

level=$1
out=$2
shift 2
repo=$(pwd)
jobs=${BOUND_JOBS:-4}

case $level in
  patina|patina_x4) ;;
  *) echo "bound checks: no bench for level $level"; exit 1 ;;
esac

# SCRATCH TREE
rm -rf "$out"
mkdir -p "$out/tree"
out=$(realpath "$out")
root=$out/tree
for entry in "$repo"/*; do
  case $(basename "$entry") in
    rtl|tb|checks|signoff|design.json|designs|build) ;;
    *) ln -s "$entry" "$root/" ;;
  esac
done
cp -a "$repo/rtl" "$repo/tb" "$repo/checks" "$repo/signoff" "$repo/design.json" "$repo/designs" "$root/"

for patch_file in "$@"; do
  if ! patch -d "$root" -p1 --batch --forward --no-backup-if-mismatch < "$repo/$patch_file" >> "$out/patch.log" 2>&1; then
    echo "bound checks: $patch_file does not apply"
    tail -5 "$out/patch.log"
    exit 1
  fi
done

# BOUND FILES
# Every tb/*_check*.svh file of the tree, patched ones included.
bound=$(cd "$root/tb" && ls *check*.svh 2>/dev/null)
if [ -z "$bound" ]; then
  echo "bound checks: no bound assertion file in tb/"
  exit 1
fi
for file in $bound; do
  echo "\`include \"$file\"" >> "$root/tb/${level}_tb.sv"
done

# RUNS
(cd "$root" && signoff run "signoff/$level.toml" --only bench --out "$out/bench" -j "$jobs") > "$out/bench.log" 2>&1
assertions=$(cat "$out"/bench/bench/*.log 2>/dev/null | grep -c "Assertion failed\|%Error")
echo "bound checks $level ($*): $(echo $bound)"
grep "^PASS  bench\|^FAIL  bench" "$out/bench.log"
if ! grep -q "^PASS  bench" "$out/bench.log" || [ "$assertions" -ne 0 ]; then
  grep -h "Assertion failed\|%Error\|fail " "$out/bench.log" "$out"/bench/bench/*.log 2>/dev/null | head -10
  echo "bound checks FAIL $level"
  exit 1
fi
echo "bound checks PASS $level"
