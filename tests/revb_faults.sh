#!/usr/bin/env bash
# Revision B bench and trace on broken designs
set -uo pipefail
cd "$(dirname "$0")/.."

root=$PWD
src=build/revb/src
out=$root/build/revb/bench/faults
failed=0

# Copy the patched sources, then break the copy with the given command
prepare() {
  local name=$1
  shift
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  rsync -a --exclude=tests/cases "$src/" "$out/$name/src/"
  (cd "$out/$name/src" && "$@") || { echo "faults: $name could not be made"; return 1; }
}

build() {
  local name=$1
  bash "$out/$name/src/scripts/sim_build.sh" "$out/$name/sim" tests/trace/fde_trace_monitor.sv \
    || { echo "faults: $name does not build"; return 1; }
}

# Run one case and require a BENCH FAIL line that holds the given text
expect_fail() {
  local name=$1
  local case=$2
  local text=$3
  local log="$out/$name/${case//\//_}.log"
  echo "faults: $name on $case"
  "$out/$name/sim/obj/sim" "+case=$case" +period_ns=10 > "$log" 2>&1
  if grep -q "BENCH PASS" "$log"; then
    echo "faults: $name passed $case, MISSED"
    failed=1
  elif grep "BENCH FAIL" "$log" | grep -q -- "$text"; then
    echo "faults: $name caught: $(grep -m 1 'BENCH FAIL' "$log")"
  else
    echo "faults: $name failed $case without '$text':"
    grep -m 1 "BENCH FAIL" "$log" || tail -n 5 "$log"
    failed=1
  fi
}

revision_a() {
  rm -rf rtl
  cp -r "$root/rtl" rtl
}

exit_at_threshold() {
  sed -i 's/(tail_energy & exit_mask)/(tail_energy \& (exit_mask << 1))/' rtl/fde_sequencer.sv
  grep -q 'exit_mask << 1' rtl/fde_sequencer.sv
}

# The loader sees the input store free only 1,000 cycles after the sequencer frees it
late_release() {
  sed -i 's/& ~frame_open & is_free & links_up;/\& ~frame_open \& free_late \& links_up;/' rtl/fde_loader.sv
  grep -q 'free_late & links_up' rtl/fde_loader.sv || return 1
  sed -i '/^  assign cfg_take/i\
  logic [10:0] free_age;\
  logic        free_late;\
  always_ff @(posedge clk) begin\
    free_age <= !is_free ? 11'"'"'d0 : (free_age == 11'"'"'d1000) ? free_age : free_age + 11'"'"'d1;\
  end\
  assign free_late = is_free \&\& (free_age == 11'"'"'d1000);\
' rtl/fde_loader.sv
}

[ -d "$src/rtl" ] || { echo "faults: no patched sources in $src (make revb-src)"; exit 1; }

# Revision A's RTL under revision B's bench and cases
if prepare revision_a revision_a && build revision_a; then
  expect_fail revision_a revb/exit "mismatch in frame 60"
  expect_fail revision_a revb/modes "frame 21 went on after pass 2"
else
  failed=1
fi

# An exit compare that also ends a frame at E = 2**T, for the bench and the trace
if prepare exit_at_threshold exit_at_threshold && build exit_at_threshold; then
  expect_fail exit_at_threshold revb/exit "frame 61"
  python3 model/gen_cases.py --lanes 3 --revision B --out "$out/exit_at_threshold/cases" exit > /dev/null
  if python3 scripts/trace_compare.py "$out/exit_at_threshold/revb_exit.log" "$out/exit_at_threshold/cases/exit"; then
    echo "faults: the trace of exit_at_threshold matches, MISSED"
    failed=1
  else
    echo "faults: exit_at_threshold caught by the trace comparison"
  fi
else
  failed=1
fi

# A store release held back after an early pass
if prepare late_release late_release && build late_release; then
  expect_fail late_release revb/exit "were not taken within"
else
  failed=1
fi

if [ "$failed" -eq 0 ]; then
  echo "faults: every broken design failed as expected"
else
  echo "faults: FAIL"
fi
exit "$failed"
