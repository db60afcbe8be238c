#!/usr/bin/env bash
# Checks run at every landing: function, placement, early sign-off, floorplan.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log)"
    tail -n 40 "$out/$name.log"
  fi
}

# FUNCTION, BESIDE THE FLOW
signoff run signoff/fcrsp_sched.toml --only lock,design,bench,mutants,coverage -j 6 --out "$out/function" > "$out/function.log" 2>&1 &
function_job=$!

# FLOW THROUGH PLACEMENT
step place make place FLOW_VARIANT=ci
step floorplan_check_fails make check-floorplan-fails FLOW_VARIANT=ci
step placement_check_fails make check-placement-fails FLOW_VARIANT=ci
step early signoff run signoff/fcrsp_sched.toml --early build/flow/results/asap7/fcrsp_sched/ci/3_place.odb --out "$out/early"

echo "== function"
if wait "$function_job"; then
  passed=$((passed + 1))
  echo "PASS function"
else
  failed=$((failed + 1))
  echo "FAIL function (see $out/function.log)"
fi
tail -n 60 "$out/function.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
