#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level rebuilt, signed off and checked
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=/usr/bin/python3
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
# Extra options of the sign-off command, such as --release
read -r -a SIGNOFF_FLAGS <<< "${SIGNOFF_FLAGS:-}"
LOGS=build/signoff_logs
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# Runs one step, keeps its log, and counts it
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $(( $(date +%s) - start )) s"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# ============================================================================
# Layouts
# ============================================================================

# The engine first, since the top takes its views and GDS. The top of
# release 1.3 is the base that the register port repair changes in metal,
# and the repaired top is the product.
step engine_build make mqb_engine
step top_build make mqb
step repair_build make mqb_eco
step handoff make handoff

# ============================================================================
# Sign-off command, one whole run at a time
# ============================================================================

step engine_signoff signoff run signoff/mqb_engine.toml -j "$SIGNOFF_JOBS" "${SIGNOFF_FLAGS[@]}"
step top_signoff signoff run signoff/mqb_eco.toml -j "$SIGNOFF_JOBS" "${SIGNOFF_FLAGS[@]}"

# ============================================================================
# Own checks of what the command does not measure
# ============================================================================

step engine_floorplan make mqb_engine-floorplan-check
step top_floorplan make mqb-floorplan-check
step engine_scan_shift "$PYTHON" scripts/scan_shift.py --level mqb_engine
step top_scan_shift "$PYTHON" scripts/scan_shift.py --level mqb --def build/mqb_eco/finish.def
step fourstate_rtl "$PYTHON" tools/fourstate.py --rtl build/eco/rtl
step register_port_bench "$PYTHON" tests/faults/register_port_bench.py --sources build/eco
step fourstate_netlist make fourstate-netlist
step area "$PYTHON" scripts/area_report.py --level mqb --def build/mqb_eco/finish.def
step flat_timing make flat-timing
step ir_budget "$PYTHON" scripts/ir_budget.py --top build/signoff/mqb_eco/report.json
step equiv_engine make mqb_engine-equiv
step equiv_top make mqb_eco-equiv

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
