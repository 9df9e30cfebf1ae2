# Clock leaf repairs

# The net at the head of a tree branch: walk up through clock buffers to the
# net that a gate, a port or another cell drives
proc fde_clock_branch_root {net} {
  set seen 0
  while {$seen < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
    incr seen
  }
  utl::error FLW 40 "Clock branch above [$net getName] is over 64 buffers deep"
}

# A new instance of the master, named PREFIX_N with the first N not yet taken
proc fde_create_inst {master prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "${prefix}_[incr index]"] ne "NULL"} {}
  return [odb::dbInst_create $block $master "${prefix}_$index"]
}

# The clock nets that a buffer drives
proc fde_buffered_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# A register's clock pin: a flop's CLK, not a clock gate's
proc fde_register_clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
    return NULL
  }
  return [$inst findITerm CLK]
}

# The tree builder hangs some registers straight on an inner net of the
# tree, beside the buffers that the net drives, up to 900 um from its driver
# (run 11: 354 registers, 48 of them over 200 um away). Their clock arrives
# early and slow: they gave the clock slew misses of run 10's sign-off and
# widen the arrival spread. Each such register over FDE_TRUNK_SINK_DISTANCE
# from its driver moves to the nearest leaf net of the same clock branch, one
# driven by a clock buffer and driving no buffer, that has fewer than
# FDE_LEAF_SINKS sinks, so that every leaf keeps its free fanout slots, and
# within FDE_TRUNK_SINK_REACH; with none there, it gets a leaf buffer
# (FDE_LEAF_BUFFER) of its own, placed beside it and legalised later. Below
# the clock trunk's taps the builder also hangs registers on a leaf far from
# its driver (trial r14c-7: 140 over 200 um, one 770 um away at a slew of
# 0.25 ns), and each leaf register beyond FDE_LEAF_SINK_DISTANCE moves the
# same way. Moving those from 200 um on gave more registers a leaf buffer
# of their own than there were free slots, and a stage more (trial r14c-8).
# A leaf that the builder made with more than FDE_LEAF_SINKS sinks, as it
# did with seven for the sequencer in trial r14c-9, gives up its farthest
# registers alike, to a leaf up to FDE_LEAF_SINK_DISTANCE away.
proc fde_reattach_trunk_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(FDE_TRUNK_SINK_DISTANCE) * $dbu}]
  set reach [expr {$::env(FDE_TRUNK_SINK_REACH) * $dbu}]
  set far_reach [expr {$::env(FDE_LEAF_SINK_DISTANCE) * $dbu}]
  set max_sinks $::env(FDE_LEAF_SINKS)

  # Classify the nets driven by clock buffers: leaves drive registers and no
  # buffer, inner nets drive at least one buffer
  set leaves [dict create]
  set trunk_registers {}
  foreach net [fde_buffered_clock_nets] {
    set driver [$net getFirstOutput]
    set buffers 0
    set registers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr buffers
      } elseif {[fde_register_clock_pin $inst] eq $iterm} {
        lappend registers $iterm
      }
    }
    set root [[fde_clock_branch_root $net] getName]
    lassign [[$driver getInst] getLocation] dx dy
    if {$buffers == 0 && [llength $registers] > 0} {
      dict lappend leaves $root [list $net $dx $dy]
      dict set counts [$net getName] $sinks
      set far [expr {$::env(FDE_LEAF_SINK_DISTANCE) * $dbu}]
    } else {
      set far $limit
    }
    # A leaf over the sink limit also gives up its farthest registers
    set by_distance {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      lappend by_distance [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set excess [expr {$buffers == 0 ? $sinks - $max_sinks : 0}]
    foreach entry [lsort -integer -decreasing -index 1 $by_distance] {
      lassign $entry iterm distance
      if {$distance > $far || $excess > 0} {
        lappend trunk_registers [list $iterm $root [expr {$distance / double($dbu)}] \
          [expr {$buffers > 0 ? "an inner net" : ($distance > $far ? "a leaf" : "a full leaf")}]]
        incr excess -1
      }
    }
  }

  set moved 0
  set buffered 0
  set master [[ord::get_db] findMaster $::env(FDE_LEAF_BUFFER)]
  foreach entry $trunk_registers {
    lassign $entry iterm root distance kind
    lassign [[$iterm getInst] getLocation] x y
    set from [$iterm getNet]
    set best NULL
    set best_distance 0
    if {[dict exists $leaves $root]} {
      foreach leaf [dict get $leaves $root] {
        lassign $leaf net lx ly
        if {$net eq $from || [dict get $counts [$net getName]] >= $max_sinks} {
          continue
        }
        set d [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$d <= ($kind eq "a full leaf" ? $far_reach : $reach) && ($best eq "NULL" || $d < $best_distance)} {
          set best $net
          set best_distance $d
        }
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq "NULL"} {
      # No leaf near: give the register a leaf buffer of its own beside it,
      # as the tree's leaves are built, on the inner net, or on the net that
      # drives the far leaf while that net has a free fanout slot, so that
      # the register keeps its leaf's depth
      set input $from
      if {$kind ne "an inner net"} {
        set parent [[[[$from getFirstOutput] getInst] findITerm A] getNet]
        if {[llength [$parent getITerms]] <= $::env(FDE_CLOCK_FANOUT)} {
          set input $parent
        } elseif {$kind eq "a full leaf"} {
          continue
        }
      }
      set buffer [fde_create_inst $master trunk_leaf]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "[$buffer getName]_net"]
      $output setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $iterm connect $output
      puts [format "cts: %s from %s %.0f um away to a leaf buffer of its own, %s" \
        $name $kind $distance [$buffer getName]]
      incr buffered
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr counts [$best getName]
    if {[dict exists $counts [$from getName]]} {
      dict incr counts [$from getName] -1
    }
    incr moved
    puts [format "cts: %s from %s %.0f um away to leaf %s %.0f um away" \
      $name $kind $distance [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  puts "cts: of [llength $trunk_registers] registers on inner tree nets over $::env(FDE_TRUNK_SINK_DISTANCE) um or on leaves over $::env(FDE_LEAF_SINK_DISTANCE) um from their driver or over the sink limit, $moved moved to leaves and $buffered given leaf buffers"
}

# Nets of the tree that drive more than the kit's fanout limit
#
# Where a clock's registers sit close together, as the link domain's do in
# its fence, the tree builder can leave out the middle levels of its H-tree
# and hang 16 branch buffers on one net (link_clk, trial r12b), over the
# Liberty fanout limit of 8. Each such net's sinks are split, west to east,
# into as few groups as the limit allows, and each group gets a buffer of
# its own at its centre. Every sink of the net gains the same one stage.
proc fde_split_wide_clock_nets {max_fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(FDE_LEAF_BUFFER)]
  set count 0
  foreach net [fde_buffered_clock_nets] {
    set driver [$net getFirstOutput]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set n [llength $sinks]
    if {$n <= $max_fanout} {
      continue
    }
    set groups [expr {int(ceil(double($n) / $max_fanout))}]
    set size [expr {int(ceil(double($n) / $groups))}]
    set sinks [lsort -integer -index 1 $sinks]
    for {set first 0} {$first < $n} {incr first $size} {
      set group [lrange $sinks $first [expr {$first + $size - 1}]]
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink iterm x y
        incr sx $x
        incr sy $y
      }
      incr count
      set buffer [fde_create_inst $master clkbuf_split]
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "[$buffer getName]_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
    }
    puts "cts: [$net getName] drove $n sinks; split into $groups groups of at most $size, each behind a buffer"
  }
  puts "cts: $count buffers added to split clock nets over a fanout of $max_fanout"
}
