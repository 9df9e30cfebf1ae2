#!/bin/sh
# Lane and twiddle unit tests against the model, then a wrong constant must fail each
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LANE_BUILD:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit/lane}
mkdir -p "$build"

# build TOP OBJ FILE...
build_bench() {
  top=$1
  obj=$2
  shift 2
  verilator --binary --timing --assert -j 2 -Wno-fatal --top-module "$top" -Mdir "$obj" -o "$top" "$@" \
    > "$obj.log" 2>&1 || { tail -30 "$obj.log"; exit 1; }
}

# run OBJ TOP LOG WORD: pass when the bench exits cleanly and prints "WORD UNIT PASS"
run_bench() {
  status=0
  "$1/$2" +vectors="$build/vectors" > "$3" 2>&1 || status=$?
  grep "^$2: \|UNIT PASS\|UNIT FAIL\|%Error\|Assertion" "$3" || true
  [ "$status" -eq 0 ] && grep -q "^$4 UNIT PASS" "$3"
}

lane_files() {
  echo "$root/rtl/fde_clock_gate.sv $root/rtl/fde_lane_cmul.sv $1 $here/../../models/sg13g2_slgcp_1.v $here/lane_tb.sv"
}

twiddle_files() {
  echo "$1 $root/rtl/fde_twiddle.sv $here/twiddle_tb.sv"
}

echo "== twiddle table against its generator"
mkdir -p "$build/table"
python3 "$root/scripts/gen_twiddle.py" "$build/table/fde_twiddle_table.sv"
cmp "$build/table/fde_twiddle_table.sv" "$root/rtl/fde_twiddle_table.sv" || { echo "FAIL rtl/fde_twiddle_table.sv is stale"; exit 1; }

echo "== vectors from the model"
python3 "$here/gen_vectors.py" "$build/vectors" 1

echo "== lane"
# shellcheck disable=SC2046
build_bench lane_tb "$build/obj_lane" $(lane_files "$root/rtl/fde_lane.sv")
run_bench "$build/obj_lane" lane_tb "$build/lane.log" LANE || { echo "FAIL lane unit test"; exit 1; }

echo "== twiddle"
# shellcheck disable=SC2046
build_bench twiddle_tb "$build/obj_twiddle" $(twiddle_files "$root/rtl/fde_twiddle_table.sv")
run_bench "$build/obj_twiddle" twiddle_tb "$build/twiddle.log" TWIDDLE || { echo "FAIL twiddle unit test"; exit 1; }

# The top level's four-state run uses Icarus, so both benches must run there too
echo "== four-state (Icarus)"
# shellcheck disable=SC2046
iverilog -g2012 -o "$build/lane.vvp" $(lane_files "$root/rtl/fde_lane.sv") > "$build/lane_ivl.log" 2>&1 \
  || { tail -20 "$build/lane_ivl.log"; exit 1; }
vvp "$build/lane.vvp" +vectors="$build/vectors" > "$build/lane_four.log" 2>&1 || true
grep "^lane_tb: .*errors$\|UNIT" "$build/lane_four.log"
grep -q '^LANE UNIT PASS' "$build/lane_four.log" || { echo "FAIL lane unit test under Icarus"; exit 1; }
# shellcheck disable=SC2046
iverilog -g2012 -o "$build/twiddle.vvp" $(twiddle_files "$root/rtl/fde_twiddle_table.sv") > "$build/twiddle_ivl.log" 2>&1 \
  || { tail -20 "$build/twiddle_ivl.log"; exit 1; }
vvp "$build/twiddle.vvp" +vectors="$build/vectors" > "$build/twiddle_four.log" 2>&1 || true
grep "^twiddle_tb: \|UNIT" "$build/twiddle_four.log"
grep -q '^TWIDDLE UNIT PASS' "$build/twiddle_four.log" || { echo "FAIL twiddle unit test under Icarus"; exit 1; }

# break_copy FILE SED_EXPRESSION OUT: copy FILE with one change, failing if nothing changed
break_copy() {
  mkdir -p "$(dirname "$3")"
  sed "$2" "$1" > "$3"
  if cmp -s "$1" "$3"; then
    echo "FAIL the constant to break was not found in $1"
    exit 1
  fi
}

echo "== negative check: radix-7 constant 1601 made 801"
break_copy "$root/rtl/fde_lane.sv" 's/assign v1601 = v1 + (v25 <<< 6);/assign v1601 = v1 + (v25 <<< 5);/' \
  "$build/broken/fde_lane.sv"
# shellcheck disable=SC2046
build_bench lane_tb "$build/obj_lane_broken" $(lane_files "$build/broken/fde_lane.sv")
if run_bench "$build/obj_lane_broken" lane_tb "$build/lane_broken.log" LANE > /dev/null; then
  echo "FAIL a broken lane constant passed"
  exit 1
fi
grep 'errors$' "$build/lane_broken.log" | tail -n 1

echo "== negative check: sine entry 300 made one larger"
mkdir -p "$build/broken"
python3 - "$root/rtl/fde_twiddle_table.sv" "$build/broken/fde_twiddle_table.sv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, tail = text.split(" sin_high(")
hit = re.search(r"8'd44: return 11'd([0-9]+);", tail)
value = int(hit.group(1))
tail = tail[:hit.start(1)] + str(value + 1) + tail[hit.end(1):]
open(sys.argv[2], "w").write(head + " sin_high(" + tail)
print("sine entry 300: %d made %d" % (value, value + 1))
PY
# shellcheck disable=SC2046
build_bench twiddle_tb "$build/obj_twiddle_broken" $(twiddle_files "$build/broken/fde_twiddle_table.sv")
if run_bench "$build/obj_twiddle_broken" twiddle_tb "$build/twiddle_broken.log" TWIDDLE > /dev/null; then
  echo "FAIL a broken twiddle entry passed"
  exit 1
fi
grep 'errors$' "$build/twiddle_broken.log" | tail -n 1

echo "LANE UNIT TESTS PASS"
