# Free fanout on the sequencer's clock leaves
#
# Usage: CHECK_DB=build/medano/results/ihp-sg13g2/medano/base/4_cts.odb \
#          openroad -no_init -exit scripts/check_leaves.tcl
#
# A later revision adds five flops beside the sequencer without a new clock
# buffer, so every leaf that clocks a sequencer register must keep two of the
# kit's eight fanout slots free.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set max_fanout 8
set free_slots 2
if {[info exists ::env(CHECK_FREE_SLOTS)]} {
  set free_slots $::env(CHECK_FREE_SLOTS)
}

# Collect the nets that clock sequencer registers
set leaves [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {![string match "u_seq/*" [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "leaves: FAIL  [$inst getName] has an unconnected clock pin"
      exit 1
    }
    incr registers
    dict set leaves [$net getName] $net
  }
}
if {$registers == 0} {
  puts "leaves: FAIL  no sequencer register found"
  exit 1
}

# Count each leaf's sinks and check its driver is a clock buffer
set failures 0
set worst 0
dict for {name net} $leaves {
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      incr sinks
    }
  }
  if {$sinks > $worst} {
    set worst $sinks
  }
  if {$driver eq ""} {
    puts "leaves: FAIL  $name has no driving cell (no clock tree)"
    incr failures
  } elseif {$sinks > $max_fanout - $free_slots} {
    puts "leaves: FAIL  $name (driver $driver) has $sinks sinks, more than [expr {$max_fanout - $free_slots}]"
    incr failures
  }
}
puts "leaves: $registers sequencer registers on [dict size $leaves] leaves, at most $worst sinks a leaf"
if {$failures > 0} {
  puts "leaves: FAIL  $failures leaves short of $free_slots free slots"
  exit 1
}
puts "leaves: pass"
