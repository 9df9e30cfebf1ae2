# Slews that repair_design leaves

# Strengthen the gates ahead of every bank input over its slew limit. The
# slow edge comes in on the pin driver's own input, from a long net that stays
# under the gate's library limit, so repair_design passes it by.
proc fde_bank_slew_repair {report target_drive buffer slow_edge} {
  # Collect the bank pins among the violators
  set pins {}
  foreach iterm [fde_slew_violators $report] {
    if {[[[$iterm getInst] getMaster] isBlock] && [lsearch -exact $pins $iterm] < 0} {
      lappend pins $iterm
    }
  }

  # Take each pin's driver and its slowest input. Where that input's edge is
  # slow, give the gate driving it more strength: the same function at the
  # target drive, or a buffer after it where no such cell exists.
  set resized 0
  set buffered 0
  foreach iterm $pins {
    set gate [fde_net_driver [$iterm getNet]]
    if {$gate eq "NULL"} {
      continue
    }
    set slowest "NULL"
    set slowest_slew 0.0
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [get_property [get_pins "[$gate getName]/[[$input getMTerm] getName]"] slew_max]
      if {$slew > $slowest_slew} {
        set slowest $input
        set slowest_slew $slew
      }
    }
    if {$slowest eq "NULL" || $slowest_slew < $slow_edge} {
      puts "eco: bank slew at [$iterm getName], no slow input edge at [$gate getName]"
      continue
    }
    set cell [fde_net_driver [$slowest getNet]]
    if {$cell eq "NULL"} {
      continue
    }
    set change [fde_strengthen $cell [$slowest getNet] $target_drive $buffer eco_bank_$buffered]
    puts "eco: bank slew at [$iterm getName], $change"
    if {[string match "sized*" $change]} {
      incr resized
    } else {
      incr buffered
    }
  }
  puts "eco: [llength $pins] bank inputs over their slew limit, $resized gates sized up and $buffered buffers added ahead of them"
}

# Strengthen the driver of every other net over a slew limit. repair_design
# judges a net by its own estimate of the wire, which can read a long net
# below sign-off's extraction, which the timer holds here: in run 16 a nor2_2
# drove 1,030 um of wire (400 fF) at 2.6 ns, over its limit of 2.507 ns, and
# the repair passed it by. Each such net's driver takes the same function at
# a higher drive, or a buffer beside it where none exists. Clock nets are
# left to the tree, which the ECO keeps, and so are nets that the flow marks
# as clock nets by their type.
proc fde_net_slew_repair {report target_drive buffer} {
  set nets {}
  foreach iterm [fde_slew_violators $report] {
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
  }

  set resized 0
  set buffered 0
  foreach net $nets {
    set gate [fde_net_driver $net]
    if {$gate eq "NULL"} {
      puts "eco: slew on [$net getName], driven by a port, left as it is"
      continue
    }
    set change [fde_strengthen $gate $net $target_drive $buffer eco_slew_$buffered]
    puts "eco: slew on [$net getName], $change"
    if {[string match "sized*" $change]} {
      incr resized
    } else {
      incr buffered
    }
  }
  puts "eco: [llength $nets] other nets over a slew limit, $resized drivers sized up and $buffered buffers added beside them"
}

# Give a gate more strength on the net it drives: the same function at the
# target drive, or a buffer beside it where no such cell exists. Returns
# what was done.
proc fde_strengthen {gate net target_drive buffer name} {
  set master [[$gate getMaster] getName]
  set bigger [fde_bigger_drive $master $target_drive]
  if {$bigger ne ""} {
    replace_cell [$gate getName] $bigger
    return "sized [$gate getName] from $master to $bigger"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set origin [$gate getLocation]
  set location [list [expr {double([lindex $origin 0]) / $units}] [expr {double([lindex $origin 1]) / $units}]]
  insert_buffer -buffer_cell $buffer -net [$net getName] -location $location \
    -buffer_name ${name}_buffer -net_name ${name}_net
  return "$buffer beside [$gate getName] ($master) on [$net getName]"
}

# The cell of the same function at the target drive, or at drive 2, if it
# is stronger than the master's own and not barred
proc fde_bigger_drive {master target_drive} {
  set db [ord::get_db]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  foreach candidate [list "${family}_$target_drive" "${family}_2"] {
    if {[$db findMaster $candidate] ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $candidate] < 0
        && [regexp {_([0-9]+)$} $candidate -> size] && $size > $drive} {
      return $candidate
    }
  }
  return ""
}

# The pins over their slew limit, as the timer reports them into the file
proc fde_slew_violators {report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -violators -no_line_splits > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set pins {}
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc fde_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
