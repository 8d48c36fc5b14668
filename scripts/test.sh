#!/usr/bin/env bash
# Runs every CI step in order, counts the outcomes and fails if any step failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

signoff_verdict() {
  local out=$1
  shift
  signoff run signoff/tsu.toml --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$out.log"
}

mkdir -p build/signoff

# REFERENCE MODEL
step model python3 -m pytest -q model

# FUNCTION
step lock-design-bench-mutants-coverage signoff_verdict build/signoff/ci -j 8 --only lock,design,bench,mutants,coverage

# FOUR-STATE RESET CHECK
step xprop python3 tests/xprop/xprop.py --work build/xprop

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow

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

bad_floorplan() {
  GOOD_ODB=build/tsu/floorplan.odb BAD_ODB=build/tsu/bad_floorplan.odb \
    openroad -no_init -exit tests/cases/bad_floorplan.tcl > build/tsu/logs/bad_floorplan.log 2>&1 || return 1
  CHECK_ODB=build/tsu/bad_floorplan.odb fails_with "checks failed" openroad -no_init -exit scripts/check_floorplan.tcl
}

step banned-cells-sees-bad fails_with "banned_cells 3" python3 scripts/banned_cells.py tests/cases/banned_cells.v
step slvt-share-sees-bad fails_with "slvt_storage DFFHQNx1_ASAP7_75t_SL" python3 scripts/slvt_share.py tests/cases/banned_cells.v
step floorplan-check-sees-bad bad_floorplan
step xprop-sees-bad fails_with "XPROP FAIL rtl with xprop_lost_reset.patch: .*unknown" \
  python3 tests/xprop/xprop.py --patch tests/cases/xprop_lost_reset.patch --work build/xprop_lost_reset

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff_verdict build/signoff/ci_early -j 8 --early build/tsu/place_global.odb

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
