#!/bin/bash
# ============================================================================
# quot_bench.sh : quotient buffer back-pressure bench on several seeds
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

RTL=rtl
WORK=build/quot_bench
SEEDS="1 2 3 4"
BUILD_THREADS=2
BUILD_TIMEOUT=900
RUN_TIMEOUT=60

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   RTL=$2; shift 2 ;;
    --work)  WORK=$2; shift 2 ;;
    --seeds) SEEDS=$2; shift 2 ;;
    *) echo "quot bench: FAIL, unknown option $1"; exit 2 ;;
  esac
done

if ! command -v verilator > /dev/null; then
  echo "quot bench: FAIL, verilator is not on PATH"
  exit 1
fi

# Package first, then the buffer, its SRAM wrapper and the macro models
SOURCES=(
  $RTL/mqb_pkg.sv
  $RTL/mqb_clock_gate.sv
  $RTL/mqb_sram_clock.sv
  $RTL/mqb_sram_access_check.sv
  $RTL/mqb_sram_64x256.sv
  $RTL/mqb_quot.sv
  tb/models/*.sv
  tb/mqb_quot_tb.sv
)
for file in "${SOURCES[@]}"; do
  if [ ! -f "$file" ]; then
    echo "quot bench: FAIL, missing file $file"
    exit 1
  fi
done

# ============================================================================
# Build
# ============================================================================

rm -rf "$WORK"
mkdir -p "$WORK"
start=$(date +%s)
timeout $BUILD_TIMEOUT verilator --binary --timing -j $BUILD_THREADS \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module mqb_quot_tb --Mdir "$WORK/obj" -o quot_bench \
  "${SOURCES[@]}" > "$WORK/build.log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  tail -n 30 "$WORK/build.log"
  if [ $code -eq 124 ]; then
    echo "quot bench: FAIL, build ran past $BUILD_TIMEOUT s"
  else
    echo "quot bench: FAIL, build exited with $code (log $WORK/build.log)"
  fi
  exit 1
fi
echo "quot bench: built in $(( $(date +%s) - start )) s"

# ============================================================================
# Seeds
# ============================================================================

failed=0
for seed in $SEEDS; do
  log=$WORK/seed_$seed.log
  start=$(date +%s)
  timeout $RUN_TIMEOUT "$WORK/obj/quot_bench" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E -m 1 '^(PASS|FAIL) ' "$log")
  if [ $code -eq 0 ] && [[ $verdict == PASS* ]]; then
    grep -E '^rate ' "$log"
    echo "$verdict ($seconds s)"
  else
    failed=$((failed + 1))
    grep -E '^(ERROR|%Error|%Fatal|phase )' "$log" | head -n 25
    if [ $code -eq 124 ]; then
      echo "FAIL seed $seed: ran past $RUN_TIMEOUT s (log $log)"
    elif [ -n "$verdict" ]; then
      echo "$verdict (exit $code, log $log)"
    else
      echo "FAIL seed $seed: exit $code without a verdict (log $log)"
    fi
  fi
done

if [ $failed -gt 0 ]; then
  echo "quot bench: FAIL, $failed of $(echo $SEEDS | wc -w) seeds"
  exit 1
fi
echo "quot bench: PASS, $(echo $SEEDS | wc -w) seeds"
