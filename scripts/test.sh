#!/usr/bin/env bash
# Runs every CI step, counts the outcomes and fails if any step failed.
# The flow through placement takes most of the time, and the checks that need no layout run beside it; the steps
# that read the placed database start when it is written. Each step writes its own log, printed whole when the step ends.
set -u
cd "$(dirname "$0")/.."

# Each step gets a process group of its own, so that an interrupt can end it with all its tools.
set -m

# Threads of each signoff run. The flow keeps one to four cores busy, so the function check's 8 and the short steps
# fit a 15-core machine; a shared machine may ask for fewer.
jobs=${SIGNOFF_JOBS:-8}

logs=build/ci_steps
mkdir -p build/signoff "$logs"

passed=0
failed=0
failures=()
summary=()
declare -A running=()
declare -A began=()

# start NAME COMMAND...: runs a step in the background, its output in its own log.
start() {
  local name=$1
  shift
  echo "=== $name started at $SECONDS s"
  "$@" > "$logs/$name.log" 2>&1 < /dev/null &
  running[$!]=$name
  began[$name]=$SECONDS
}

count() {
  local name=$1 outcome=$2
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  summary+=("$(printf '%-36s %-5s %5d s' "$name" "$outcome" $((SECONDS - began[$name])))")
}

# finish: waits for the next step to end, prints its log and counts it; sets ended and outcome.
finish() {
  local pid status
  wait -n -p pid
  status=$?
  ended=${running[$pid]}
  unset "running[$pid]"
  outcome=pass
  [ "$status" -eq 0 ] || outcome=FAIL
  echo
  echo "=== $ended"
  cat "$logs/$ended.log"
  echo "=== $ended: $outcome ($((SECONDS - began[$ended])) s, exit $status)"
  count "$ended" "$outcome"
}

stop_all() {
  local pid
  for pid in "${!running[@]}"; do
    kill -TERM -- "-$pid" 2>/dev/null
  done
  echo "interrupted: ended ${running[*]}"
  exit 1
}
trap stop_all INT TERM

signoff_verdict() {
  local out=$1
  shift
  signoff run signoff/tsu.toml --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$out.log"
}

# OWN CHECKS ON BAD INPUTS
# Each check must fail with its own verdict on an input made bad on purpose; a crash does not count.
fails_with() {
  local says=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "expected a failure"
    return 1
  fi
  echo "$output" | grep -q -- "$says"
}

# Views of the placed database, each with one fault: a LEF pin moved or a netlist connection swapped.
bad_view() {
  local view=$1 file=$2 says=$3
  local work=build/views_check_ci/$view
  mkdir -p "$work"
  VIEW=$view VIEW_CORNER=slow VIEW_ODB=build/tsu/placed.odb VIEW_OUT=$work \
    openroad -threads 2 -no_init -exit flow/views.tcl > "$work/view_$view.log" 2>&1 || return 1
  python3 tests/cases/bad_views.py "$view" "$work/$file" "$work/bad_$file" || return 1
  CHECK_VIEW=$view CHECK_FILE=$work/bad_$file CHECK_ODB=build/tsu/placed.odb \
    fails_with "$says" openroad -threads 2 -no_init -exit scripts/check_views.tcl
}

bad_floorplan() {
  GOOD_ODB=build/tsu/floorplan.odb BAD_ODB=build/tsu/bad_floorplan.odb \
    openroad -no_init -exit tests/cases/bad_floorplan.tcl > build/tsu/logs/bad_floorplan.log 2>&1 || return 1
  CHECK_ODB=build/tsu/bad_floorplan.odb fails_with "checks failed" openroad -no_init -exit scripts/check_floorplan.tcl
}

# FLOW THROUGH PLACEMENT
# Synthesis, floorplan, grid, global placement and placement with its stitched chains, which stop on an unconstrained
# endpoint, a constraint that names nothing or an unconnected supply. make ci-flow then adds its floorplan and cell
# checks on the placed database.
start flow make place

# REFERENCE MODEL, FUNCTION, FOUR-STATE RESET CHECK
start model python3 -m pytest -q model
start lock-design-bench-mutants-coverage signoff_verdict build/signoff/ci -j "$jobs" --only lock,design,bench,mutants,coverage
start xprop python3 tests/xprop/xprop.py --work build/xprop

start banned-cells-sees-bad fails_with "banned_cells 3" python3 scripts/banned_cells.py tests/cases/banned_cells.v
start slvt-share-sees-bad fails_with "slvt_storage DFFHQNx1_ASAP7_75t_SL" python3 scripts/slvt_share.py tests/cases/banned_cells.v
start xprop-sees-bad fails_with "XPROP FAIL rtl with xprop_lost_reset.patch: .*unknown" \
  python3 tests/xprop/xprop.py --patch tests/cases/xprop_lost_reset.patch --work build/xprop_lost_reset
start counter-wrap python3 tests/counter_wrap/counter_wrap.py --work build/counter_wrap
start counter-wrap-sees-bad fails_with "COUNTER WRAP FAIL rtl with +no_preset: 8 of 8 wrap checks read a wrong value" \
  python3 tests/counter_wrap/counter_wrap.py --no-preset --work build/counter_wrap_no_preset

# KIT UPDATE AND ECO SHARE ON BAD INPUTS
start kit make kit
start kit-sees-missing-layer fails_with "sets no capacitance for M2" \
  python3 eco/kit_update.py build/kit_cases --setrc tests/cases/kit_setrc_missing_m2.tcl
start kit-sees-bad-rules fails_with "kit_bad_rules.rules:16: expected a row of 4 numbers" \
  python3 eco/kit_update.py build/kit_cases --rules tests/cases/kit_bad_rules.rules
start kit-sees-layer-shift fails_with "width 0.024 of Metal 3 is not the width 0.018 of M3" \
  python3 eco/kit_update.py build/kit_cases --rules tests/cases/kit_rules_layer_shift.rules
start kit-sees-missing-file fails_with "expected one tech LEF in tests/cases/lef, found 0" \
  python3 eco/kit_update.py build/kit_cases --platform tests/cases
start kit-sees-no-banned fails_with "no 0.33x-drive cell found in 4 LEF macros and 4 Liberty cells" \
  python3 eco/kit_update.py build/kit_cases --cell-lef tests/cases/kit_no_banned.lef --liberty tests/cases/kit_no_banned.lib
start changed-cells-sees-over fails_with "changed_cells FAIL: 12.00% over 8%" python3 scripts/changed_cells.py \
  tests/cases/changed_cells_over_budget.json --frozen-report tests/cases/changed_cells_frozen.json
start frozen-except-sees-no-reason fails_with "gives no reason" \
  python3 eco/frozen_except.py tests/cases/frozen_except_no_reason.toml build/frozen_except_case.toml
start changed-cells-sees-missing-figure fails_with "has no figure cells_resized" python3 scripts/changed_cells.py \
  tests/cases/changed_cells_missing_figure.json --frozen-report tests/cases/changed_cells_frozen.json

while [ ${#running[@]} -gt 0 ]; do
  finish
  [ "$ended" = flow ] || continue
  # After a failed flow, make ci-flow would run the failed stage again; its checks fail unrun instead.
  if [ "$outcome" = pass ]; then
    start flow-checks make ci-flow
  else
    began[flow-checks]=$SECONDS
    echo "=== flow-checks: FAIL (not run: the flow failed)"
    count flow-checks FAIL
  fi
  start floorplan-check-sees-bad bad_floorplan
  start lef-check-sees-bad bad_view lef tsu.lef "^FAIL lef: 1 difference"
  start netlist-check-sees-bad bad_view netlist tsu.v "^FAIL netlist: 2 differences"
  # CONSTRAINTS AND TAPS ON THE GLOBALLY PLACED DATABASE
  # Not on the placed one, whose stitched scan outputs are gated by scan_en, and so constant in func, only in route
  # repair (flow/scan_out_gate.tcl): until then sign-off's constrained check finds 16 outputs without a delay in func.
  start early signoff_verdict build/signoff/ci_early -j "$jobs" --early build/tsu/place_global.odb
done

echo
echo "=== steps (seconds from each step's start to its end)"
printf '%s\n' "${summary[@]}"
echo "wall time $SECONDS s"
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
