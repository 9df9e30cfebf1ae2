#!/usr/bin/env bash
# Four-state reset run of a database's netlist in Icarus: reset_x.sh DATABASE OUTDIR [NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."

db=$1
out=$2
netlist=${3:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "reset_x: FAIL  $*"
  exit 1
}

mkdir -p "$out"

# Write the netlist from the database
if [ -z "$netlist" ]; then
  [ -f "$db" ] || fail "no database $db"
  netlist=$out/netlist.v
  echo "reset_x: netlist from $db"
  echo "read_db $db; write_verilog $netlist" > "$out/write_netlist.tcl"
  openroad -no_init -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "the netlist was not written (see $out/write_netlist.log)"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# Flops get 0.1 ns on Q, so that a flop behind clock buffers takes the old data
echo "reset_x: compiling $netlist in Icarus"
python3 scripts/sim_cells.py "$out/cells.v" --q-delay 0.1 --drop sg13g2_slgcp_1 || fail "cell models not written"
start=$(date +%s)
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb -DFUNCTIONAL \
  scripts/reset_x_tb.sv "$netlist" "$out/cells.v" tests/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/compile.log" 2>&1
status=$?
echo "reset_x: compile took $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || { tail -n 20 "$out/compile.log"; fail "the compile failed (see $out/compile.log)"; }

# Apply and release both resets
start=$(date +%s)
vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^reset_x:' "$out/sim.log"
echo "reset_x: simulation took $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status (see $out/sim.log)"
grep -q '^reset_x: all passed' "$out/sim.log" || fail "a control output was wrong or X"
