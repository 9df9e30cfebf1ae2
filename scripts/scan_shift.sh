#!/usr/bin/env bash
# Scan shift through every chain of a database: scan_shift.sh DATABASE OUTDIR [NETLIST]
# With NETLIST given, that netlist is simulated in place of the one written
# from the database, against the database's chain lengths.
set -uo pipefail
cd "$(dirname "$0")/.."

db=$1
out=$2
netlist=${3:-}
threads=${CHECK_THREADS:-2}
# The most by which chains 0 to 6 may differ in length: 1 for revision A,
# whose flow splits them evenly; revision B's ECO adds its five threshold
# flops to one chain.
spread=${CHECK_SPLIT_SPREAD:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "scan_shift: FAIL  $*"
  exit 1
}

[ -f "$db" ] || fail "no database $db"
mkdir -p "$out"

# Write the netlist and trace the chains in the database
echo "scan_shift: netlist and chains from $db"
CHECK_DB=$db CHECK_OUT=$out openroad -no_init -threads "$threads" -exit scripts/scan_netlist.tcl \
  > "$out/scan_netlist.log" 2>&1
status=$?
grep '^scan_netlist:' "$out/scan_netlist.log"
[ "$status" -eq 0 ] || fail "the chains could not be traced in the database (see $out/scan_netlist.log)"
[ -f "$out/chains.txt" ] || fail "no chain table"
netlist=${netlist:-$out/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# Check the split against the clocks' flop counts
read -r -a lengths < <(awk '$1 == "chain" {printf "%s ", $3}' "$out/chains.txt")
read -r clk_flops link_flops < <(awk '$1 == "scan_flops" {print $3, $5}' "$out/chains.txt")
[ "${#lengths[@]}" -eq 8 ] || fail "the chain table has ${#lengths[@]} chains, not 8"
core_sum=0
shortest=${lengths[0]}
longest=${lengths[0]}
for chain in 0 1 2 3 4 5 6; do
  length=${lengths[$chain]}
  core_sum=$((core_sum + length))
  [ "$length" -lt "$shortest" ] && shortest=$length
  [ "$length" -gt "$longest" ] && longest=$length
done
split_failures=0
if [ "$core_sum" -eq "$clk_flops" ] && [ $((longest - shortest)) -le "$spread" ]; then
  echo "scan_shift: pass  chains 0 to 6 hold the $clk_flops clk scan flops, $shortest to $longest each (at most $spread apart)"
else
  echo "scan_shift: FAIL  chains 0 to 6 hold $core_sum of $clk_flops clk scan flops, $shortest to $longest each (at most $spread apart)"
  split_failures=1
fi
if [ "${lengths[7]}" -eq "$link_flops" ]; then
  echo "scan_shift: pass  chain 7 holds the $link_flops link_clk scan flops"
else
  echo "scan_shift: FAIL  chain 7 holds ${lengths[7]} of $link_flops link_clk scan flops"
  split_failures=1
fi

# Build the netlist with the kit's cell and SRAM models
echo "scan_shift: building $netlist in Verilator on $threads threads"
python3 scripts/sim_cells.py "$out/cells.v" --drop sg13g2_slgcp_1 || fail "cell models not written"
start=$(date +%s)
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb --Mdir "$out/obj" -o sim -CFLAGS -O1 \
  scripts/scan_shift_tb.sv "$netlist" "$out/cells.v" tests/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -DFUNCTIONAL > "$out/build.log" 2>&1
status=$?
echo "scan_shift: build took $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] && [ -x "$out/obj/sim" ] || { tail -n 20 "$out/build.log"; fail "the build failed (see $out/build.log)"; }

# Shift the pattern through every chain
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
start=$(date +%s)
"$out/obj/sim" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep '^scan_shift:' "$out/sim.log"
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status (see $out/sim.log)"
grep -q '^scan_shift: all 8 chains passed' "$out/sim.log" || fail "not every chain shifted its pattern"
[ "$split_failures" -eq 0 ] || fail "the chains do not split the flops as planned"
echo "scan_shift: all passed"
