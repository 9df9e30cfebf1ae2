# Branch balance below the clock trunk

set ::fde_balance_count 0

# The registers below a net, through the tree's buffers
proc fde_branch_registers {net} {
  set registers {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $registers
}

# Each branch's head buffer, the one that a delay goes in front of, and the
# net whose registers it clocks
proc fde_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach name $::fde_tap_nets {
    set net [$block findNet $name]
    lappend branches [list $name [[$net getFirstOutput] getInst] $net]
  }
  dict for {gate feed} $::fde_gate_feeds {
    set net [$block findNet $feed]
    set gclk [[[$block findInst $gate] findITerm GCLK] getNet]
    lappend branches [list $gate [[$net getFirstOutput] getInst] $gclk]
  }
  return $branches
}

# Mean late arrival at a list of clock pins, and their count
proc fde_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

# Delay each branch whose registers' mean arrival is more than the window
# ahead of the latest branch's, by a chain of buffers in front of its head
proc fde_balance_branches {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(FDE_BALANCE_BUFFER)]
  set window $::env(FDE_BALANCE_WINDOW)
  set stage $::env(FDE_BALANCE_STAGE)
  set added 0
  set_propagated_clock [all_clocks]
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set figures {}
    set latest 0.0
    foreach branch [fde_branches] {
      lassign $branch name head net
      lassign [fde_mean_arrival [fde_branch_registers $net]] mean count
      lappend figures [list $name $head $mean $count]
      set latest [expr {max($latest, $mean)}]
    }
    set inserted 0
    foreach entry $figures {
      lassign $entry name head mean count
      set stages [expr {int(floor(($latest - $window - $mean) / $stage + 0.5))}]
      puts [format "cts: pass %d branch %s, %d registers at %.3f ns, %d buffers" $pass $name $count $mean [expr {max(0, $stages)}]]
      if {$stages <= 0} {
        continue
      }
      set input [$head findITerm A]
      set net [$input getNet]
      lassign [$head getLocation] x y
      $input disconnect
      for {set index 0} {$index < $stages} {incr index} {
        set name "clock_balance_[incr ::fde_balance_count]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set net $output
      }
      $input connect $net
      incr inserted $stages
    }
    incr added $inserted
    if {$inserted == 0} {
      break
    }
  }
  puts "cts: $added buffers balance the branches to within $window ns of the latest"
}
