# Late flop for the clock tree check's own test
#
# Usage: CHECK_DB=DB BAD_OUT=FILE.odb openroad -no_init -exit scripts/bad_clock.tcl
# Puts four delay cells between one clk flop and its clock net.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Pick the first flop on the sequencer's clock
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_seq* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "bad_clock: no sequencer flop found"
  exit 1
}

# Chain the delay cells from the flop's clock net to its clock pin
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
for {set step 0} {$step < 4} {incr step} {
  set cell [odb::dbInst_create $block $delay "late_clock_$step"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_net_$step"]
  [$cell findITerm X] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
write_db $::env(BAD_OUT)
puts "bad_clock: [$flop getName] now clocked through four sg13g2_dlygate4sd3_1, written to $::env(BAD_OUT)"
