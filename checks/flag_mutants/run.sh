#!/bin/bash
# usage: checks/flag_mutants/run.sh LEVEL OUT [JOBS], from the repository's root
set -u

level=$1
out=$2
jobs=${3:-4}
repo=$(pwd)
mutants=$repo/checks/flag_mutants

case $level in
  patina|patina_x4) ;;
  *) echo "flag mutants: no bench for level $level"; exit 1 ;;
esac

# Runs that read or clear bit 5 of FLAGS or IRQ_ENABLE
runs="spi_edges frame_loss relock_refill resets reset_sweep"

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

# BOUND ASSERTIONS
# The sign-off bench may not reach inside the design, so the assertions that
# are bound into its units go into this scratch bench only.
for file in $(cd "$root/tb" && ls *check*.svh); do
  echo "\`include \"$file\"" >> "$root/tb/${level}_tb.sv"
done

# REFERENCE RUN
# Every run must pass without a mutant. Its logged commands then
# build and run each mutant.
(cd "$root" && signoff run "signoff/$level.toml" --only bench --out "$out/reference" -j "$jobs") \
  > "$out/reference.log" 2>&1
if ! grep -q "^PASS  bench" "$out/reference.log"; then
  echo "flag mutants: the bench does not pass at $level without a mutant"
  tail -5 "$out/reference.log"
  exit 1
fi

bench=$out/reference/bench
for run in $runs; do
  if ! ls "$bench"/run.test="$run",*.log.cmd > /dev/null 2>&1; then
    echo "flag mutants: the reference has no run $run"
    exit 1
  fi
done

# ONE MUTANT
# The verdict goes to NAME/verdict: caught with the first failing run,
# survived, or error when the mutant could not be built or run.
one_mutant() {
  local name=$1
  local dir=$out/$name
  local build_command
  local run_command
  local log

  mkdir -p "$dir"
  cp -a "$root/rtl" "$dir/"
  if ! patch -d "$dir" -p1 --batch --forward --no-backup-if-mismatch < "$mutants/$name.patch" > "$dir/patch.log" 2>&1; then
    echo "error patch does not apply" > "$dir/verdict"
    return
  fi

  build_command=$(sed -e "s|$root/rtl|$dir/rtl|g" -e "s|--Mdir [^ ]*|--Mdir $dir/obj|" "$bench/build.log.cmd")
  if ! grep -q "$dir/rtl/reg_file.sv" <<< "$build_command"; then
    echo "error the build command does not take the mutant's RTL" > "$dir/verdict"
    return
  fi
  # Optimization is off, because the largest generated file takes minutes at
  # -O1. -pipe keeps its large assembly out of /tmp, which once filled up.
  if ! (eval "$build_command") > "$dir/build.log" 2>&1 \
    || ! make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O0 OPT_GLOBAL="-O0 -pipe" OBJCACHE= > "$dir/compile.log" 2>&1; then
    echo "error build failed" > "$dir/verdict"
    return
  fi

  for run in $runs; do
    # A hang counts as caught, as in the sign-off check.
    run_command=$(sed -e "s|$bench/obj/bench|$dir/obj/bench|" -e "s|&& prlimit|\&\& timeout 300 prlimit|" \
      "$bench"/run.test="$run",*.log.cmd)
    if ! grep -q "$dir/obj/bench" <<< "$run_command"; then
      echo "error the run command of $run does not take the mutant's build" > "$dir/verdict"
      return
    fi
    log=$dir/run.$run.log
    (eval "$run_command") > "$log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "%Error\|BENCH FAIL" "$log"; then
      echo "caught $run: $(grep -m 1 "%Error\|ERROR\|BENCH FAIL" "$log")" > "$dir/verdict"
      return
    fi
  done
  echo "survived" > "$dir/verdict"
}
export -f one_mutant
export out root bench mutants runs

names=$(cd "$mutants" && ls *.patch | sed 's/\.patch$//')
echo "$names" | xargs -P "$jobs" -I {} bash -c 'one_mutant {}'

# VERDICT
missed=0
: > "$out/summary.txt"
for name in $names; do
  verdict=$(cat "$out/$name/verdict" 2>/dev/null || echo "error no verdict")
  if grep -q "^$name " "$mutants/equivalent.txt"; then
    listed="equivalent"
  else
    listed="must be caught"
    case $verdict in
      caught*) ;;
      *) missed=$((missed + 1)) ;;
    esac
  fi
  printf "%-30s %-15s %s\n" "$name" "$listed" "$verdict" >> "$out/summary.txt"
done
cat "$out/summary.txt"

total=$(echo "$names" | wc -w)
if [ $missed -ne 0 ]; then
  echo "flag mutants FAIL $level: $missed of $total mutants not caught or not run"
  exit 1
fi
echo "flag mutants PASS $level: every mutant caught but those listed as equivalent"
