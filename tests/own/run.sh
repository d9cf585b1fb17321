#!/bin/bash
# ============================================================================
# run.sh : each own check run once on a bad input
# ============================================================================

cd "$(dirname "$0")/../.." || exit 1

PYTHON=${PYTHON:-/usr/bin/python3}
ENGINE_DEF=${ENGINE_DEF:-build/mqb_engine/finish.def}
WORK=build/own_checks/tests
CASE_TIMEOUT=3600

passed=0
failed=0

# A case passes only when its check exits non-zero and prints the failure
# that the bad input causes. A check that fails for another reason, or
# cannot run at all, has not caught the fault.
expect_failure() {
  local name=$1
  local expected=$2
  shift 2
  local log=$WORK/$name.log
  timeout $CASE_TIMEOUT "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the check passed on a bad input (log $log)"
    failed=$((failed + 1))
  elif ! grep -q -- "$expected" "$log"; then
    echo "FAIL $name: exit $code without '$expected' (log $log)"
    tail -n 5 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -- "$expected" "$log")"
    passed=$((passed + 1))
  fi
}

# Counts a case whose input could not be made
setup_failed() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

rm -rf $WORK
mkdir -p $WORK

# ============================================================================
# Inputs
# ============================================================================

# Private copy, since the flow may rewrite the engine's DEF meanwhile, with
# the spare list written beside it
have_engine=1
if [ -f "$ENGINE_DEF" ] && [ -f "${ENGINE_DEF%.def}.spares" ]; then
  cp "$ENGINE_DEF" $WORK/engine.def
  cp "${ENGINE_DEF%.def}.spares" $WORK/engine.spares
else
  have_engine=0
fi
ENGINE_SPARES=(--spares $WORK/engine.spares)

# ============================================================================
# Scan shift
# ============================================================================

if [ $have_engine -eq 1 ] && $PYTHON tests/own/bad_inputs.py cut-link $WORK/engine.def $WORK/cut_link.def > $WORK/cut_link.setup 2>&1; then
  expect_failure scan_shift_cut_link "chain breaks after" \
    $PYTHON scripts/scan_shift.py --level mqb_engine --def $WORK/cut_link.def "${ENGINE_SPARES[@]}" --work $WORK/scan_cut_link
else
  setup_failed scan_shift_cut_link "no input ($ENGINE_DEF or $WORK/cut_link.setup)"
fi

# The chain still traces, and the simulation must see the stage take its
# data input
if [ $have_engine -eq 1 ] && $PYTHON tests/own/bad_inputs.py enable-off $WORK/engine.def $WORK/enable_off.def > $WORK/enable_off.setup 2>&1; then
  expect_failure scan_shift_enable_off "does not shift its pattern" \
    $PYTHON scripts/scan_shift.py --level mqb_engine --def $WORK/enable_off.def "${ENGINE_SPARES[@]}" --work $WORK/scan_enable_off
else
  setup_failed scan_shift_enable_off "no input ($ENGINE_DEF or $WORK/enable_off.setup)"
fi

# Lockup latches made the kit's latch that is open while its clock is high
if [ $have_engine -eq 1 ] && sed 's/ DLLx1_ASAP7_75t_L / DHLx1_ASAP7_75t_L /' $WORK/engine.def > $WORK/latch_high.def \
    && grep -q DHLx1_ASAP7_75t_L $WORK/latch_high.def; then
  expect_failure scan_shift_latch_high "is transparent while its clock is high" \
    $PYTHON scripts/scan_shift.py --level mqb_engine --def $WORK/latch_high.def "${ENGINE_SPARES[@]}" --work $WORK/scan_latch_high
else
  setup_failed scan_shift_latch_high "no input ($ENGINE_DEF with a DLLx1 lockup latch)"
fi

# ============================================================================
# Spare flip-flops off the chains
# ============================================================================

# The chain, shift and constraint checks leave out exactly the listed
# spares: a spare taken off the list, or one flip-flop more in a copy of
# the layout or of the constraint report, must fail each of them
LEF_DIR=$FLOW_HOME/platforms/asap7/lef
ENGINE_LEF=($LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef)
if [ $have_engine -eq 1 ] && $PYTHON tests/own/bad_inputs.py drop-spare $WORK/engine.spares $WORK/dropped.spares > $WORK/dropped.setup 2>&1 \
    && $PYTHON tests/own/bad_inputs.py extra-flop $WORK/engine.def $WORK/extra_flop.def > $WORK/extra_flop.setup 2>&1; then
  expect_failure floorplan_spare_unlisted "listed spares, [0-9]* on chains" \
    $PYTHON scripts/check_floorplan.py --level mqb_engine --def $WORK/engine.def --spares $WORK/dropped.spares \
      --lef "${ENGINE_LEF[@]}" --config flow/mqb_engine/config.tcl
  expect_failure floorplan_extra_flop "listed spares, [0-9]* on chains" \
    $PYTHON scripts/check_floorplan.py --level mqb_engine --def $WORK/extra_flop.def "${ENGINE_SPARES[@]}" \
      --lef "${ENGINE_LEF[@]}" --config flow/mqb_engine/config.tcl
  expect_failure scan_shift_spare_unlisted "listed spares, [0-9]* on chains" \
    $PYTHON scripts/scan_shift.py --level mqb_engine --def $WORK/engine.def --spares $WORK/dropped.spares \
      --work $WORK/scan_spare_unlisted
  expect_failure scan_shift_extra_flop "listed spares, [0-9]* on chains" \
    $PYTHON scripts/scan_shift.py --level mqb_engine --def $WORK/extra_flop.def "${ENGINE_SPARES[@]}" \
      --work $WORK/scan_extra_flop
else
  for name in floorplan_spare_unlisted floorplan_extra_flop scan_shift_spare_unlisted scan_shift_extra_flop; do
    setup_failed $name "no input ($ENGINE_DEF with its spare list, or $WORK/dropped.setup, $WORK/extra_flop.setup)"
  done
fi

# A scan register of the layout listed as a spare, though it stands on a
# chain and its clock pin is clocked
if [ $have_engine -eq 1 ] && $PYTHON tests/own/bad_inputs.py list-chained $WORK/engine.spares $WORK/chained.spares \
    --def $WORK/engine.def > $WORK/chained.setup 2>&1; then
  expect_failure floorplan_spare_chained "listed spare .* is on a chain" \
    $PYTHON scripts/check_floorplan.py --level mqb_engine --def $WORK/engine.def --spares $WORK/chained.spares \
      --lef "${ENGINE_LEF[@]}" --config flow/mqb_engine/config.tcl
  expect_failure scan_shift_spare_chained "listed spare .* is on a chain" \
    $PYTHON scripts/scan_shift.py --level mqb_engine --def $WORK/engine.def --spares $WORK/chained.spares \
      --work $WORK/scan_spare_chained
else
  for name in floorplan_spare_chained scan_shift_spare_chained; do
    setup_failed $name "no input ($ENGINE_DEF with its spare list, or $WORK/chained.setup)"
  done
fi

# A spare flip-flop marked as used, though still off every chain
if [ $have_engine -eq 1 ] && $PYTHON tests/own/bad_inputs.py mark-used $WORK/engine.spares $WORK/used.spares \
    > $WORK/used.setup 2>&1; then
  expect_failure scan_shift_used_unchained "used spare .* is on no chain" \
    $PYTHON scripts/scan_shift.py --level mqb_engine --def $WORK/engine.def --spares $WORK/used.spares \
      --work $WORK/scan_used_unchained
else
  setup_failed scan_shift_used_unchained "no input ($ENGINE_DEF with its spare list, or $WORK/used.setup)"
fi

# The flow gate on a copy of the engine's finished timing and constraint
# reports, judged as a placement
ENGINE_REPORTS=$(dirname "$ENGINE_DEF")/reports/finish
gate=$WORK/gate/mqb_engine
if [ $have_engine -eq 1 ] && mkdir -p $gate/reports/place $gate/logs \
    && cp $ENGINE_REPORTS/timing.rpt $ENGINE_REPORTS/constraints.rpt $gate/reports/place/ \
    && $PYTHON tests/own/bad_inputs.py unclocked-extra $ENGINE_REPORTS/constraints.rpt $WORK/extra_constraints.rpt > $WORK/extra_constraints.setup 2>&1; then
  expect_failure flow_gate_spare_unlisted "constraints.rpt reports 2 lines" \
    $PYTHON scripts/flow_gate.py --level mqb_engine --stage place --build $WORK/gate --spares $WORK/dropped.spares
  cp $WORK/extra_constraints.rpt $gate/reports/place/constraints.rpt
  expect_failure flow_gate_extra_flop "constraints.rpt reports 2 lines" \
    $PYTHON scripts/flow_gate.py --level mqb_engine --stage place --build $WORK/gate "${ENGINE_SPARES[@]}"
  cp $ENGINE_REPORTS/constraints.rpt $gate/reports/place/constraints.rpt
  expect_failure flow_gate_spare_chained "names [0-9]* of the [0-9]* listed spare flip-flops and latches" \
    $PYTHON scripts/flow_gate.py --level mqb_engine --stage place --build $WORK/gate --spares $WORK/chained.spares
else
  for name in flow_gate_spare_unlisted flow_gate_extra_flop flow_gate_spare_chained; do
    setup_failed $name "no input ($ENGINE_REPORTS or $WORK/extra_constraints.setup)"
  done
fi

# The flow gate's supply checks on a copy of the engine's finished
# reports and logs, with the grid check of VSS taken out of the log
supply_gate=$WORK/gate_supply/mqb_engine
ENGINE_BUILD=$(dirname "$ENGINE_DEF")
if [ $have_engine -eq 1 ] && rm -rf $supply_gate && mkdir -p $supply_gate \
    && cp -r $ENGINE_BUILD/reports $ENGINE_BUILD/logs $ENGINE_BUILD/finish.spares $supply_gate/ \
    && grep -q "PSM-0040\] All shapes on net VSS are connected" $supply_gate/logs/finish.log \
    && sed -i '/PSM-0040\] All shapes on net VSS are connected/d' $supply_gate/logs/finish.log; then
  expect_failure flow_gate_grid_unchecked "holds no grid check that net VSS is whole" \
    $PYTHON scripts/flow_gate.py --level mqb_engine --stage finish --build $WORK/gate_supply
else
  setup_failed flow_gate_grid_unchecked "no input ($ENGINE_BUILD reports, logs and spare list with its grid check)"
fi

# The stage check of the spares on a copy of the engine's finished
# database, with one spare inverter resized
ENGINE_ODB=${ENGINE_DEF%.def}.odb
if [ -f "$ENGINE_ODB" ] && mkdir -p $WORK/spare_build/mqb_engine && cp "$ENGINE_ODB" $WORK/spare_build/mqb_engine/finish.odb; then
  expect_failure spares_resized "holds 2 of INVx2_ASAP7_75t_L, against 3 in its mix" \
    make --no-print-directory BUILD=$WORK/spare_build mqb_engine-script FROM=finish SCRIPT=tests/own/spare_resized.tcl
else
  setup_failed spares_resized "no input ($ENGINE_ODB)"
fi

# The same check with a spare input left open, a spare output read by
# another spare, a register input on a spare tie cell, and a spare listed
# as used though still tied
spare_checks=(untied "spare_loop_0 pin A is not on a spare tie cell"
              read "spare_loop_0 pin Y drives net bad_spare_output"
              loaded "tie cell spare_loop_tie_0 drives"
              listed "used spare spare_loop_0 has every input on a spare tie cell")
for ((index = 0; index < ${#spare_checks[@]}; index += 2)); do
  fault=${spare_checks[index]}
  if [ -f $WORK/spare_build/mqb_engine/finish.odb ]; then
    expect_failure spares_$fault "${spare_checks[index + 1]}" \
      make --no-print-directory BUILD=$WORK/spare_build mqb_engine-script FROM=finish SCRIPT=tests/own/spare_faults.tcl \
        SCRIPT_ENV=SPARE_FAULT=$fault
  else
    setup_failed spares_$fault "no input ($ENGINE_ODB)"
  fi
done

# The clock net check of the list, on the list in its older form, which
# named each cluster's gated branch as its tree net
if [ -f $WORK/spare_build/mqb_engine/finish.odb ] \
    && $PYTHON tests/own/bad_inputs.py unlabel-gated $WORK/engine.spares $WORK/unlabelled.spares > $WORK/unlabelled.setup 2>&1; then
  expect_failure spares_gated_unlabelled "names gated net .*, behind clock gate .*, without its label" \
    make --no-print-directory BUILD=$WORK/spare_build mqb_engine-script FROM=finish SCRIPT=tests/own/spare_gated.tcl \
      SCRIPT_ENV=SPARE_LIST=$WORK/unlabelled.spares
else
  setup_failed spares_gated_unlabelled "no input ($ENGINE_ODB or $WORK/unlabelled.setup)"
fi

# ============================================================================
# Four-state run
# ============================================================================

if $PYTHON tests/own/bad_inputs.py no-reset rtl $WORK/rtl_no_reset > $WORK/no_reset.setup 2>&1; then
  expect_failure fourstate_no_reset "control output wback_tvalid is unknown" \
    $PYTHON tools/fourstate.py --rtl $WORK/rtl_no_reset --work $WORK/fourstate_no_reset
else
  setup_failed fourstate_no_reset "no patched RTL ($WORK/no_reset.setup)"
fi

# ============================================================================
# Quotient buffer bench
# ============================================================================

# Reads issued while three entries are held or in flight
mkdir -p $WORK/quot_read_on_pop
if cp -r rtl $WORK/quot_read_on_pop/ \
    && patch -s -p1 -d $WORK/quot_read_on_pop < tests/faults/quot_read_on_pop.patch > $WORK/quot_read_on_pop.setup 2>&1; then
  expect_failure quot_bench_read_on_pop "lost, " \
    bash scripts/quot_bench.sh --rtl $WORK/quot_read_on_pop/rtl --work $WORK/quot_read_on_pop/bench --seeds 1
else
  setup_failed quot_bench_read_on_pop "patch did not apply ($WORK/quot_read_on_pop.setup)"
fi

# ============================================================================
# Area
# ============================================================================

if [ $have_engine -eq 1 ] && $PYTHON tests/own/bad_inputs.py many-slvt $WORK/engine.def $WORK/many_slvt.def > $WORK/many_slvt.setup 2>&1; then
  expect_failure area_report_many_slvt "is above the limit of 28%" \
    $PYTHON scripts/area_report.py --level mqb_engine --def $WORK/many_slvt.def
else
  setup_failed area_report_many_slvt "no input ($ENGINE_DEF or $WORK/many_slvt.setup)"
fi

# ============================================================================
# Floorplan and scan targets
# ============================================================================

if [ $have_engine -eq 1 ] && $PYTHON tests/own/bad_inputs.py wrong-edge $WORK/engine.def $WORK/wrong_edge.def > $WORK/wrong_edge.setup 2>&1; then
  expect_failure floorplan_wrong_edge "pin op_a\[0\] is on the S edge" \
    $PYTHON scripts/check_floorplan.py --level mqb_engine --def $WORK/wrong_edge.def "${ENGINE_SPARES[@]}" \
      --lef $LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef \
      --config flow/mqb_engine/config.tcl
else
  setup_failed floorplan_wrong_edge "no input ($ENGINE_DEF or $WORK/wrong_edge.setup)"
fi

# ============================================================================
# IR budget
# ============================================================================

# Reports of sign-off with the top over its share
printf '{"figures": {"ir_drop_pct": 2.8}}\n' > $WORK/ir_top.json
printf '{"figures": {"ir_drop_pct": 0.3}}\n' > $WORK/ir_engine.json
expect_failure ir_budget_over_share "mqb drops 2.800%, over its share" \
  $PYTHON scripts/ir_budget.py --top $WORK/ir_top.json --engine $WORK/ir_engine.json

# ============================================================================
# Flat timing
# ============================================================================

# Latest stage of the top, in a private copy, with its SPEF once finished.
# An earlier stage is timed as a draft, which is enough to see the fault.
top_stage=""
for stage in finish route cts place; do
  if [ -f build/mqb/$stage.def ]; then
    top_stage=$stage
    break
  fi
done
top_spef=none
if [ -f build/mqb_engine/finish.spef ]; then
  cp build/mqb_engine/finish.spef $WORK/engine.spef
fi
if [ -n "$top_stage" ]; then
  cp build/mqb/$top_stage.def $WORK/top.def
  if [ $top_stage = finish ] && [ -f build/mqb/finish.spef ]; then
    cp build/mqb/finish.spef $WORK/top.spef
    top_spef=$WORK/top.spef
  fi
fi
flat_timing=(make --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS
  FLAT_TOP_STAGE=$top_stage FLAT_TOP_DEF=$WORK/top.def FLAT_TOP_SPEF=$top_spef
  FLAT_ENGINE_DEF=$WORK/engine.def FLAT_ENGINE_SPEF=$WORK/engine.spef)

# Core clock cut to 600 ps, which the engine loop cannot meet
if [ $have_engine -eq 1 ] && [ -n "$top_stage" ]; then
  expect_failure flat_timing_short_period "engine 0 loop path slack" \
    "${flat_timing[@]}" FLAT_DIR=$WORK/short_period FLAT_CORE_PERIOD=600
else
  setup_failed flat_timing_short_period "no input ($ENGINE_DEF or a DEF of the top)"
fi

# Engine SPEF missing
if [ $have_engine -eq 1 ] && [ -n "$top_stage" ]; then
  expect_failure flat_timing_missing_spef "missing file $WORK/missing.spef" \
    "${flat_timing[@]}" FLAT_DIR=$WORK/missing_spef FLAT_ENGINE_SPEF=$WORK/missing.spef
else
  setup_failed flat_timing_missing_spef "no input ($ENGINE_DEF or a DEF of the top)"
fi

# SRAM masters that match no cell, so the clock arrival finds no SRAM pin
if [ $have_engine -eq 1 ] && [ -n "$top_stage" ]; then
  expect_failure flat_timing_sram_pattern "no SRAM of master fakeram9_" \
    "${flat_timing[@]}" FLAT_DIR=$WORK/sram_pattern FLAT_SRAM_MASTERS='fakeram9_*'
else
  setup_failed flat_timing_sram_pattern "no input ($ENGINE_DEF or a DEF of the top)"
fi

# Engine input budget above every arrival at the broadcast inputs
if [ $have_engine -eq 1 ] && [ -n "$top_stage" ]; then
  mkdir -p $WORK/late_budget_sdc
  cp constraints/*.sdc $WORK/late_budget_sdc/
  sed -i 's/^set budget_min_broadcast .*/set budget_min_broadcast 500/' $WORK/late_budget_sdc/mqb_engine.func.sdc
  expect_failure flat_timing_late_budget "engine inputs arrive earlier than the budget of 500 ps" \
    "${flat_timing[@]}" FLAT_DIR=$WORK/late_budget FLAT_SDC_DIR=$WORK/late_budget_sdc
else
  setup_failed flat_timing_late_budget "no input ($ENGINE_DEF or a DEF of the top)"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
