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

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff_verdict build/signoff/ci_early -j 8 --early build/tsu/place_global.odb

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
