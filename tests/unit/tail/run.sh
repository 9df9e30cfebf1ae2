#!/usr/bin/env bash
# Tail remover, PN generator and slicer unit tests, each also run once on a wrong input that must fail

set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${TAIL_BUILD:-$root/build/unit/tail}"
jobs="${JOBS:-2}"
rtl="$root/rtl"
mkdir -p "$build/good" "$build/bad"

echo "== vectors from the model"
python3 "$here/gen_tail.py" --out "$build/good/vec"
python3 "$here/gen_tail.py" --out "$build/bad/vec" --bad

# build OBJECT TOP SOURCES...
build_bench() {
  object=$1
  top=$2
  shift 2
  echo "== building $object"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module "$top" -Mdir "$build/obj_$object" -o "$top" \
    "$rtl/fde_pkg.sv" "$here/../../models/sg13g2_slgcp_1.v" "$rtl/fde_clock_gate.sv" "$rtl/fde_csa_tree.sv" "$@" \
    > "$build/$object.build.log" 2>&1 || { tail -30 "$build/$object.build.log"; exit 1; }
}

# break_copy FILE SED_EXPRESSION OUT: copy FILE with one change, failing if nothing changed
break_copy() {
  mkdir -p "$(dirname "$3")"
  sed "$2" "$1" > "$3"
  if cmp -s "$1" "$3"; then
    echo "FAIL: the text to break was not found in $1"
    exit 1
  fi
}

# Wrong generators: PN595's forward tap 7 made 3, and PN595's 32-QAM amplitude 304 made 303
break_copy "$rtl/fde_pn_gen.sv" '/2.d1: ahead = /s/current\[0\] ^ current\[7\]/current[0] ^ current[3]/' \
  "$build/wrong_tap/fde_pn_gen.sv"
break_copy "$rtl/fde_tail.sv" "s/(prepare_qam == 2'd1) ? 9'd286 : 9'd304;/(prepare_qam == 2'd1) ? 9'd286 : 9'd303;/" \
  "$build/wrong_amplitude/fde_tail.sv"

build_bench tb_tail tb_tail "$rtl/fde_booth_mult.sv" "$rtl/fde_pn_gen.sv" "$rtl/fde_tail_remover.sv" \
  "$rtl/fde_tail.sv" "$here/tb_tail.sv"
build_bench tb_tail_wrong_amplitude tb_tail "$rtl/fde_booth_mult.sv" "$rtl/fde_pn_gen.sv" "$rtl/fde_tail_remover.sv" \
  "$build/wrong_amplitude/fde_tail.sv" "$here/tb_tail.sv"
build_bench tb_pn_gen tb_pn_gen "$rtl/fde_pn_gen.sv" "$here/tb_pn_gen.sv"
build_bench tb_pn_gen_wrong_tap tb_pn_gen "$build/wrong_tap/fde_pn_gen.sv" "$here/tb_pn_gen.sv"
build_bench tb_slicer tb_slicer "$rtl/fde_booth_mult.sv" "$rtl/fde_slicer.sv" "$here/tb_slicer.sv"

# expect PASS|FAIL TOP VECTORS [OBJECT]: a run passes when its last own line is BENCH PASS
status=0
expect() {
  want=$1
  top=$2
  run=$3
  object=${4:-$top}
  log="$build/$run/$object.log"
  echo "== $object on $run vectors, expecting $want"
  (cd "$build/$run" && "$build/obj_$object/$top" +verilator+seed+7 +verilator+quiet) > "$log" 2>&1 || true
  grep -v '^case\|^slicer case\|^- ' "$log" | tail -5 || true
  last="$(grep -v '^- ' "$log" | tail -n 1)"
  got=FAIL
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$log"; then
    got=PASS
  fi
  if [[ "$got" != "$want" ]]; then
    echo "FAIL: $object on $run vectors gave $got, see $log"
    status=1
  fi
}

expect PASS tb_tail good
expect PASS tb_pn_gen good
expect PASS tb_slicer good
expect FAIL tb_tail bad
expect FAIL tb_tail good tb_tail_wrong_amplitude
expect FAIL tb_pn_gen good tb_pn_gen_wrong_tap
expect FAIL tb_slicer bad

if [[ $status -eq 0 ]]; then
  echo "tail unit tests: 7 passed, 0 failed"
fi
exit $status
