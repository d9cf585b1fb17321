#!/bin/bash
# ============================================================================
# run.sh : equivalence proofs of the engine's surviving mutants
# ============================================================================

set -u
cd "$(dirname "$0")/../.." || exit 1

OUT=${FORMAL_OUT:-build/formal}
JOBS=${FORMAL_JOBS:-4}
TASK_TIMEOUT=1800
TASKS=${*:-mutant_0 mutant_100 mutant_17 mutant_17_bmc product_cover}
MUTANTS="0 100 17"
ENGINE_FILES="rtl/mqb_clock_gate.sv rtl/mqb_engine_loop.sv rtl/mqb_engine_post.sv rtl/mqb_engine.sv"

export TMPDIR=/tmp

# Sources
rm -rf "$OUT"
mkdir -p "$OUT/reference"
cp rtl/mqb_pkg.sv tb/models/ICGx2_ASAP7_75t_L.sv $ENGINE_FILES "$OUT/reference/" || exit 1
cp tests/formal/engine_mutants.sby tests/formal/engine_miter.f tests/formal/engine_miter.sv tests/formal/engine_clock.sv "$OUT/" || exit 1

# Mutated copies
# Each patch is applied to a copy of the engine's RTL, whose modules then
# take a suffix so that both copies elaborate in one design.
for number in $MUTANTS; do
  patched=$OUT/patched_$number
  mkdir -p "$patched/rtl" "$OUT/mutant_$number"
  cp $ENGINE_FILES "$patched/rtl/" || exit 1
  if ! patch -s -d "$patched" -p1 < "tests/formal/mutant_$number.patch"; then
    echo "FAIL mutant_$number: patch does not apply"
    exit 1
  fi
  for file in "$patched"/rtl/*.sv; do
    sed -E 's/\b(mqb_engine|mqb_engine_loop|mqb_engine_post|mqb_clock_gate)\b/\1_mutant/g' "$file" > "$OUT/mutant_$number/$(basename "$file")"
  done
done

# Tasks
# One job stalled the job server after a control task stopped at its failed
# base case, so at least two are used.
[ "$JOBS" -lt 2 ] && JOBS=2

# Every task stops itself at the sby file's time-out of 30 minutes, and
# the outer limit catches a run that hangs.
start=$(date +%s)
(cd "$OUT" && timeout $((TASK_TIMEOUT * 3)) sby -j $JOBS -f engine_mutants.sby $TASKS > sby.log 2>&1)
echo "sby: $(( $(date +%s) - start )) s for $TASKS"

# Results
# A proof passes on PASS alone and the reachability cover on all its
# covers reached. A control task, whose mutant is not equivalent, and the
# one-edge search pass on FAIL alone, with a counterexample. Anything else,
# a time-out or an unknown result included, fails the run.
passed=0
failed=0
for task in $TASKS; do
  case $task in
    mutant_17* | one_edge_*) wanted=FAIL ;;
    *)                       wanted=PASS ;;
  esac
  folder=$OUT/engine_mutants_$task
  status=$(cut -d' ' -f1 "$folder/status" 2>/dev/null || echo ERROR)
  if [ "$status" = "$wanted" ]; then
    echo "PASS $task: $status as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $task: $status, expected $wanted (log $folder/logfile.txt)"
    failed=$((failed + 1))
  fi
done

# Products of the counterexamples against the model
for task in $TASKS; do
  trace=$OUT/engine_mutants_$task/engine_0/trace.vcd
  case $task in
    mutant_17_bmc | one_edge_*)
      if [ -f "$trace" ]; then
        echo "$task trace:"
        /usr/bin/python3 tests/formal/check_trace.py "$trace" | sed 's/^/  /'
      fi
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
