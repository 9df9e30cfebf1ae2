# Macro clock lead

# Estimate clock wires as Metal4 and Metal5, the layers that global routing
# gives the clock nets. The platform's clock estimate is a lower-layer wire
# of four times the resistance, on which the tree builder spent about 2 ns of
# insertion in buffers across the 6.8 mm band.
foreach corner $::env(CORNERS) {
  set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
}

# Take the banks' clock pins off their nets, so that the tree builder does not
# balance them with the registers. They rejoin an inner net of their own tree
# after it is built, which clocks each bank ahead of its wrapper registers.
set ::fde_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::fde_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::fde_macro_clocks] bank clock pins taken off the tree"

# Collect the inner nets of the tree below a root net, those that drive only
# tree buffers, with each point where a bank's chain can start: the driver
# and every buffer input on the net, with its late arrival and location. A
# chain that starts at the far end of a long segment skips the delay of the
# buffer there.
proc fde_inner_clock_nets {root} {
  set nets {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set buffers {}
      set leaf 0
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal] || [[$sink getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set sink_inst [$sink getInst]
        if {[string match bank_clock_* [$sink_inst getName]]} {
          continue
        }
        if {[string match sg13g2_buf_* [[$sink_inst getMaster] getName]]} {
          lappend buffers $sink_inst
        } else {
          set leaf 1
        }
      }
      set driver [$net getFirstOutput]
      if {!$leaf && [llength $buffers] > 0 && $driver ne "NULL"} {
        set points [list [list [$driver getInst] [[$driver getMTerm] getName]]]
        foreach buffer $buffers {
          lappend points [list $buffer A]
        }
        foreach point $points {
          lassign $point point_inst pin
          set arrival ""
          catch {set arrival [get_property [get_pins "[$point_inst getName]/$pin"] arrival_max_rise]}
          lassign [$point_inst getLocation] x y
          if {[string is double -strict $arrival]} {
            lappend nets [list $net $arrival $x $y]
          }
        }
      }
      foreach buffer $buffers {
        foreach out [$buffer getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Mean late clock arrival at each wrapper's registers, by the wrapper's name
proc fde_wrapper_arrivals {} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set wrapper [lindex [split [$inst getName] /] 0]
    dict update sums $wrapper entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] sum count
      set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    }
  }
  set means [dict create]
  dict for {wrapper entry} $sums {
    lassign $entry sum count
    dict set means $wrapper [expr {$sum / $count}]
  }
  return $means
}

# Compare two lists of numbers, the first element first
proc fde_key_less {key other} {
  foreach a $key b $other {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

# Hang each bank on the inner net of its tree whose arrival, plus a chain of
# its own buffers out to the bank, comes closest to the lead ahead of the
# wrapper registers' mean, and among those within the window, the nearest.
# Nets further than FDE_BANK_STUB_MAX are taken only when there is no other.
# The chain keeps the long stub off the tree's trunk, whose stages would
# otherwise slow for every register below them. A chain stage is estimated
# as a buf_16 at the slow corner, 0.085 ns and 0.21 ns a mm of its span,
# fitted to repeated lines of 300 to 1,200 um.
proc fde_connect_macro_clock {inst_name pins net_name means} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window $::env(FDE_BANK_LEAD_WINDOW)
  set step $::env(FDE_BANK_STUB_STEP)
  set stage_delay 0.085
  set ns_per_um 0.00021
  set inst [$block findInst $inst_name]
  set wrapper [lindex [split $inst_name /] 0]
  if {![dict exists $means $wrapper]} {
    utl::error FLW 31 "No timed register in $wrapper to set the lead of $inst_name"
  }
  set target [expr {[dict get $means $wrapper] - $::env(FDE_BANK_LEAD)}]
  if {![dict exists $::fde_inner_nets $net_name]} {
    dict set ::fde_inner_nets $net_name [fde_inner_clock_nets [$block findNet $net_name]]
  }
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Score every inner net with a free fanout slot
  set best NULL
  set best_key {}
  foreach candidate [dict get $::fde_inner_nets $net_name] {
    lassign $candidate net arrival x y
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($distance / $step)))}]
    set span [expr {$distance / $stages}]
    set estimate [expr {$arrival + $stages * ($stage_delay + $ns_per_um * $span)}]
    set error [expr {abs($estimate - $target)}]
    set key [list [expr {$distance > $::env(FDE_BANK_STUB_MAX)}] [expr {$error > $window}] \
      [expr {$error > $window ? $error : $distance}]]
    if {$best eq "NULL" || [fde_key_less $key $best_key]} {
      set best $net
      set best_key $key
      set best_figures [list $arrival $estimate $distance $stages $x $y]
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 30 "No inner tree net below $net_name for $inst_name"
  }

  # Place the chain on the straight line from the net's driver to the pin
  lassign $best_figures arrival estimate distance stages x y
  set master [[ord::get_db] findMaster $::env(FDE_BANK_CLOCK_BUFFER)]
  set input $best
  set chain {}
  for {set index 0} {$index < $stages} {incr index} {
    set name "bank_clock_[incr ::fde_bank_clock_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set fraction [expr {double($index) / $stages}]
    $buffer setLocation [expr {round($x + ($px - $x) * $fraction)}] [expr {round($y + ($py - $y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lappend chain $buffer
    set input $output
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $input
  }
  dict set ::fde_bank_chains $inst_name $chain
  puts [format "cts: %s on %s, registers at %.2f ns, target %.2f, net %.2f, estimate %.2f, %.0f um, %d buffers" \
    $inst_name [$best getName] [dict get $means $wrapper] $target $arrival $estimate $distance $stages]
}

# Remove a bank's chain and leave its clock pins free
proc fde_disconnect_macro_clock {inst_name pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    [[$block findInst $inst_name] findITerm $pin] disconnect
  }
  foreach buffer [dict get $::fde_bank_chains $inst_name] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Connect every bank, then move those whose lead is still out of the window,
# with the arrivals measured again
proc fde_reconnect_macro_clocks {} {
  set banks [dict create]
  foreach entry $::fde_macro_clocks {
    lassign $entry inst_name pin net_name
    dict lappend banks $inst_name $pin
    dict set roots $inst_name $net_name
  }
  set ::fde_bank_clock_count 0
  set ::fde_bank_chains [dict create]

  set_propagated_clock [all_clocks]
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set ::fde_inner_nets [dict create]
    set means [fde_wrapper_arrivals]
    dict for {inst_name pins} $banks {
      if {$pass > 1} {
        set wrapper [lindex [split $inst_name /] 0]
        set arrival [get_property [get_pins $inst_name/[lindex $pins 0]] arrival_max_rise]
        set lead [expr {[dict get $means $wrapper] - $arrival}]
        if {abs($lead - $::env(FDE_BANK_LEAD)) <= $::env(FDE_BANK_LEAD_WINDOW)} {
          continue
        }
        puts [format "cts: %s leads by %.2f ns, connecting again" $inst_name $lead]
        fde_disconnect_macro_clock $inst_name $pins
      }
      fde_connect_macro_clock $inst_name $pins [dict get $roots $inst_name] $means
    }
  }
}

# Report each bank clock pin's lead on its wrapper registers' mean
proc fde_report_macro_leads {} {
  set means [fde_wrapper_arrivals]
  foreach entry $::fde_macro_clocks {
    lassign $entry inst_name pin
    set wrapper [lindex [split $inst_name /] 0]
    set arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
    puts [format "cts: lead %s/%s arrival %.3f ns, registers %.3f ns, lead %.3f ns" \
      $inst_name $pin $arrival [dict get $means $wrapper] [expr {[dict get $means $wrapper] - $arrival}]]
  }
}
