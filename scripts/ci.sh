#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks of every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=/usr/bin/python3
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
LOGS=build/ci
mkdir -p "$LOGS"

# Last stage that CI takes each level to, whose netlist equivalence proves
ENGINE_STAGE=finish
TOP_STAGE=${TOP_STAGE:-route}

passed=0
failed=0
failures=()

# Runs one check, keeps its log, and counts it
check() {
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

# Sign-off's verdict line, which must not be FAIL or ERROR
signoff_only() {
  local config=$1
  local only=$2
  local out=$3
  shift 3
  signoff run "$config" --only "$only" --out "$out" -j "$SIGNOFF_JOBS" "$@"
}

# ============================================================================
# Model
# ============================================================================

check model "$PYTHON" model/test_model.py

# ============================================================================
# Function at both levels, beside the flow
# ============================================================================

# The top's function is that of the repaired copies in build/eco
check eco_sources make eco-sources

( signoff_only signoff/mqb_engine.toml lock,design,bench,coverage,mutants build/ci/signoff_engine_function \
    > "$LOGS/engine_function.out" 2>&1; echo $? > "$LOGS/engine_function.rc"
  signoff_only signoff/mqb_eco.toml lock,design,bench,coverage,mutants build/ci/signoff_top_function \
    > "$LOGS/top_function.out" 2>&1; echo $? > "$LOGS/top_function.rc" ) &
function_jobs=$!

check quot_bench make quot-bench
check register_port_bench "$PYTHON" tests/faults/register_port_bench.py --sources build/eco

# ============================================================================
# Engine layout
# ============================================================================

check engine_flow make mqb_engine
check engine_gate "$PYTHON" scripts/flow_gate.py --level mqb_engine --stage $ENGINE_STAGE
check engine_floorplan make mqb_engine-floorplan-check
check engine_early signoff run signoff/mqb_engine.toml --early build/mqb_engine/place.def --out build/ci/signoff_engine_early
check engine_equiv make mqb_engine-equiv STAGE=$ENGINE_STAGE
check engine_equiv_bad bash tests/own/equiv_bad.sh

# ============================================================================
# Top layout
# ============================================================================

# The supply checks run on the routed database, since routing still adds
# cells
check top_flow make mqb-$TOP_STAGE mqb-$TOP_STAGE-shift-check mqb-$TOP_STAGE-supply-check
check top_gate "$PYTHON" scripts/flow_gate.py --level mqb --stage $TOP_STAGE
check top_floorplan make mqb-floorplan-check
check top_early signoff run signoff/mqb.toml --early build/mqb/place.def --out build/ci/signoff_top_early
check top_equiv make mqb-equiv STAGE=$TOP_STAGE

# ============================================================================
# Register port repair on the finished top
# ============================================================================

check eco_flow make mqb_eco
check eco_gate "$PYTHON" scripts/flow_gate.py --level mqb_eco --stage finish --route-stage finish
check eco_equiv make mqb_eco-equiv

# ============================================================================
# Own checks on bad inputs, which read both levels' layouts
# ============================================================================

check bad_inputs bash tests/own/run.sh

# ============================================================================
# Function results
# ============================================================================

wait $function_jobs
check engine_function bash -c "cat $LOGS/engine_function.out; exit \$(cat $LOGS/engine_function.rc)"
check top_function bash -c "cat $LOGS/top_function.out; exit \$(cat $LOGS/top_function.rc)"

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
