#!/usr/bin/env bash
# Landing checks: sign-off function groups, trace, flow to global placement, early sign-off, floorplan rules
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "check: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check: $name FAILED"
  fi
}

verdict_ok() {
  tail -n 1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Start the function groups beside the flow, on four cores
echo "check: signoff lock,design,bench,coverage,mutants in the background"
signoff run signoff/medano.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function \
  > build/check-function.log 2>&1 &
function_pid=$!

echo "check: model, vectors and decision error rate"
make -s model-check > build/check-model.log 2>&1
status=$?
tail -n 2 build/check-model.log
record "model checks" "$status"

echo "check: trace against the model"
make -s trace > build/check-trace.log 2>&1
status=$?
tail -n 3 build/check-trace.log
record "trace" "$status"

echo "check: flow to global placement"
make -s gplace FLOW_THREADS=8 > build/check-flow.log 2>&1
status=$?
tail -n 3 build/check-flow.log
record "flow to global placement" "$status"

echo "check: early sign-off on the placed database"
signoff run signoff/medano.toml --early "$(make -s gplaced-odb)" > build/check-early.log 2>&1
verdict_ok build/check-early.log
status=$?
grep -E '^(PASS|FAIL|SIGNOFF)' build/check-early.log
record "signoff early" "$status"

echo "check: floorplan, scan, supply and macro rules"
make -s check-gplace > build/check-floorplan.log 2>&1
status=$?
grep -E 'FAIL|passed|failed' build/check-floorplan.log
record "floorplan rules" "$status"

echo "check: global-route overflow check against bad reports"
make -s grt-test > build/check-grt.log 2>&1
status=$?
tail -n 1 build/check-grt.log
record "overflow check" "$status"

echo "check: waiting for the function groups"
wait "$function_pid"
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)|fail |note: survivor' build/check-function.log
verdict_ok build/check-function.log
record "signoff function groups" "$?"

echo "check: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
