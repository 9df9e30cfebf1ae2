#!/usr/bin/env bash
# Landing checks, side by side
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
passed=0
failed=0
failures=()
declare -A part_of_pid
declare -A started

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

# Parts, each with its own log
#
# The thread counts stay fixed, since a placement repeats exactly only at
# the same count. The function groups take 6 cores throughout. Beside them
# the trace builds on 4 while synthesis takes 1, placement takes 8 later,
# and the early run takes 6 once the flow has ended. The survivor proofs
# run two tasks at a time, each on up to 2 solver processes, so at most
# about 18 cores are asked for while placement and the function groups
# overlap.
declare -A title=(
  [groups]="signoff function groups"
  [model]="model checks"
  [trace]="trace"
  [flow]="flow to global placement"
  [early]="signoff early"
  [floorplan]="floorplan rules"
  [overflow]="overflow check"
  [pins]="pin table"
  [views]="view SDC check"
  [frozen]="frozen list check"
  [proofs]="survivor proofs"
)
declare -A heading=(
  [groups]="signoff lock,design,bench,coverage,mutants"
  [model]="model, vectors and decision error rate"
  [trace]="trace against the model"
  [flow]="flow to global placement"
  [early]="early sign-off on the placed database"
  [floorplan]="floorplan, scan, supply and macro rules"
  [overflow]="global-route overflow check against bad reports"
  [pins]="integration note's pin table against the pin order"
  [views]="hand-off SDC budget references on a three-buffer tree"
  [frozen]="revision B's frozen exceptions against bad ECO logs"
  [proofs]="formal proofs of the surviving mutants, with their controls, on both revisions"
)

groups_run() {
  signoff run signoff/medano.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function \
    > build/check-function.log 2>&1
  verdict_ok build/check-function.log
}
groups_show() {
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF)|fail |note: survivor' build/check-function.log
}

model_run() {
  make -s model-check > build/check-model.log 2>&1
}
model_show() {
  tail -n 2 build/check-model.log
}

trace_run() {
  make -s trace > build/check-trace.log 2>&1
}
trace_show() {
  tail -n 3 build/check-trace.log
}

flow_run() {
  make -s gplace FLOW_THREADS=8 > build/check-flow.log 2>&1
}
flow_show() {
  tail -n 3 build/check-flow.log
}

early_run() {
  signoff run signoff/medano.toml --early "$(make -s gplaced-odb)" -j 6 --out build/signoff/early > build/check-early.log 2>&1
  verdict_ok build/check-early.log
}
early_show() {
  grep -E '^(PASS|FAIL|SIGNOFF)' build/check-early.log
}

floorplan_run() {
  make -s check-gplace > build/check-floorplan.log 2>&1
}
floorplan_show() {
  grep -E 'FAIL|passed|failed' build/check-floorplan.log
}

overflow_run() {
  make -s grt-test > build/check-grt.log 2>&1
}
overflow_show() {
  tail -n 1 build/check-grt.log
}

pins_run() {
  make -s pin-table-check > build/check-pins.log 2>&1
}
pins_show() {
  tail -n 1 build/check-pins.log
}

views_run() {
  make -s view-sdc-test > build/check-views.log 2>&1
}
views_show() {
  tail -n 1 build/check-views.log
}

frozen_run() {
  make -s revb-frozen-test > build/check-frozen.log 2>&1
}
frozen_show() {
  tail -n 1 build/check-frozen.log
}

# Run revision B's proofs after revision A's, on a copy of revision B's
# sources of their own, since the trace writes build/revb at the same time
proofs_run() {
  local status=0
  make -s survivor-proofs > build/check-proofs.log 2>&1 || status=1
  make -s survivor-proofs-b REVB_BUILD=build/formal_b/revb >> build/check-proofs.log 2>&1 || status=1
  return $status
}
proofs_show() {
  grep -E '^survivor-proofs: (PASS|FAIL) in|UNEXPECTED|^survivor-proofs:   ' build/check-proofs.log || tail -n 3 build/check-proofs.log
}

# Start a part in the background
start() {
  local part=$1
  echo "check: ${heading[$part]}"
  started[$part]=$SECONDS
  "${part}_run" &
  part_of_pid[$!]=$part
}

# Report a part that has ended
finish() {
  local part=$1
  local status=$2
  "${part}_show"
  record "${title[$part]}" "$status"
  echo "check: ${title[$part]} took $((SECONDS - started[$part])) s"
}

# Start the flow first, since it and the checks after it take longest
start flow
start groups
start trace
start model
start overflow
start pins
start views
start frozen
start proofs

# Collect the parts as they end
while [ "${#part_of_pid[@]}" -gt 0 ]; do
  pid=
  wait -n -p pid
  status=$?
  if [ -z "$pid" ]; then
    echo "check: lost track of the parts still running"
    exit 1
  fi
  part=${part_of_pid[$pid]}
  unset "part_of_pid[$pid]"
  finish "$part" "$status"

  # Judge the placed database once the flow has ended. After a failed flow
  # both checks still run, and fail on the missing database.
  if [ "$part" = flow ]; then
    start early
    start floorplan
  fi

  # List what is still running
  running=""
  for pid in "${!part_of_pid[@]}"; do
    running+="${running:+, }${title[${part_of_pid[$pid]}]}"
  done
  [ -n "$running" ] && echo "check: still running: $running"
done

echo "check: failed: ${failures[*]:-none}"
echo "check: all parts took $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
