#!/usr/bin/env bash
# Unit tests of the link receivers, the loader and the output formatter
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/ports}
rtl=$root/rtl
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

failed=0

compile() {
  local bench=$1
  shift
  echo "build: $bench"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --x-assign unique --x-initial unique --assert --top-module "$bench" \
      -Mdir "$build/$bench" -o "$bench" "$@" > "$build/$bench.build.log" 2>&1; then
    echo "build: $bench FAILED, see $build/$bench.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one bench; a run passes only when its last line is BENCH PASS
run() {
  local bench=$1
  local seed=$2
  shift 2
  local name="$bench seed $seed $*"
  local log="$build/$bench.$seed.${*// /_}.log"
  timeout 300 "$build/$bench/$bench" +verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed" "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "run: $name FAILED ($(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || echo "last line: $verdict"))"
    failed=$((failed + 1))
  else
    echo "run: $name passed ($(grep -E 'FIGURE|full-rate' "$log" | head -n 1 || true) $(grep -E 'checked|sent ' "$log" | tail -n 1))"
  fi
}

# Run one bench on a deliberately wrong input; it must fail
run_wrong() {
  local bench=$1
  local seed=$2
  shift 2
  local name="$bench seed $seed $*"
  local log="$build/$bench.$seed.${*// /_}.log"
  timeout 300 "$build/$bench/$bench" +verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed" "$@" > "$log" 2>&1
  if grep -q 'BENCH FAIL' "$log"; then
    echo "wrong input: $name failed as it must ($(grep -m 1 'BENCH FAIL' "$log"))"
  else
    echo "wrong input: $name was not caught"
    failed=$((failed + 1))
  fi
}

compile tb_link_rx "$rtl/fde_pkg.sv" "$rtl/fde_sync.sv" "$rtl/fde_reset_sync.sv" "$rtl/fde_async_fifo.sv" \
  "$rtl/fde_link_rx.sv" "$here/link_agent.sv" "$here/fifo_read_check.sv" "$here/tb_link_rx.sv" && {
  for seed in 1 2 3 4; do
    run tb_link_rx "$seed"
  done
  run_wrong tb_link_rx 1 +fault=700
}

# Load the fill flag from the late write pointer, which keeps the word order
# but shows every word a cycle late; the read-side check must catch it
echo "build: tb_link_rx on a FIFO that is a cycle late"
mkdir -p "$build/late"
sed 's/filled <= wr_gray_sync/filled <= wr_gray_late/' "$rtl/fde_async_fifo.sv" > "$build/late/fde_async_fifo.sv"
if cmp -s "$rtl/fde_async_fifo.sv" "$build/late/fde_async_fifo.sv"; then
  echo "build: the late FIFO is no different from the RTL"
  failed=$((failed + 1))
elif verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --assert --top-module tb_link_rx \
    -Mdir "$build/late/obj" -o tb_link_rx "$rtl/fde_pkg.sv" "$rtl/fde_sync.sv" "$rtl/fde_reset_sync.sv" \
    "$build/late/fde_async_fifo.sv" "$rtl/fde_link_rx.sv" "$here/link_agent.sv" "$here/fifo_read_check.sv" \
    "$here/tb_link_rx.sv" > "$build/late/build.log" 2>&1; then
  log="$build/late/tb_link_rx.log"
  timeout 300 "$build/late/obj/tb_link_rx" +verilator+rand+reset+2 +verilator+seed+1 +seed=1 > "$log" 2>&1
  if grep -q 'BENCH FAIL .* read side' "$log"; then
    echo "wrong input: tb_link_rx on the late FIFO failed as it must ($(grep -m 1 'BENCH FAIL' "$log"))"
  else
    echo "wrong input: tb_link_rx on the late FIFO was not caught"
    failed=$((failed + 1))
  fi
else
  echo "build: tb_link_rx on the late FIFO FAILED, see $build/late/build.log"
  failed=$((failed + 1))
fi

compile tb_loader "$rtl/fde_pkg.sv" "$rtl/fde_loader.sv" "$here/tb_loader.sv" && {
  run tb_loader 1 +test=good
  for seed in 1 2; do
    run tb_loader "$seed" +test=malformed
    run tb_loader "$seed" +test=concurrent
    run tb_loader "$seed" +test=resets
    run tb_loader "$seed" +test=stale
    run tb_loader "$seed" +test=ahead
  done
  run tb_loader 3 +test=stale +concurrent
  run tb_loader 3 +test=ahead +concurrent
  run_wrong tb_loader 1 +test=malformed +fault=1
}

compile tb_output "$rtl/fde_pkg.sv" "$rtl/fde_clock_gate.sv" "$rtl/fde_output.sv" "$here/tb_output.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" && {
  run tb_output 1 +test=throughput
  for seed in 1 2; do
    run tb_output "$seed" +test=random
    run tb_output "$seed" +test=resets
  done
  run_wrong tb_output 1 +test=random +fault=1
}

if [ "$failed" -eq 0 ]; then
  echo "unit tests: all passed"
else
  echo "unit tests: $failed failed"
fi
[ "$failed" -eq 0 ]
