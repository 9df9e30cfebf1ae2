# Bank input slews

# Strengthen the gates ahead of every bank input over its slew limit. The
# slow edge comes in on the pin driver's own input, from a long net that stays
# under the gate's library limit, so repair_design passes it by.
proc fde_bank_slew_repair {report target_drive buffer slow_edge} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  report_check_types -max_slew -violators -no_line_splits > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream

  # Collect the bank pins among the violators
  set pins {}
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [lsearch -exact $pins $iterm] < 0} {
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
    set master [[$cell getMaster] getName]
    set bigger ""
    if {[regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      foreach candidate [list "${family}_$target_drive" "${family}_2"] {
        if {[$db findMaster $candidate] ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $candidate] < 0
            && [regexp {_([0-9]+)$} $candidate -> size] && $size > $drive} {
          set bigger $candidate
          break
        }
      }
    }
    if {$bigger ne ""} {
      replace_cell [$cell getName] $bigger
      puts "eco: bank slew at [$iterm getName], [$cell getName] $master to $bigger"
      incr resized
    } else {
      set net [[$slowest getNet] getName]
      insert_buffer -buffer_cell $buffer -net $net -buffer_name eco_bank_buffer_$buffered \
        -net_name eco_bank_net_$buffered
      puts "eco: bank slew at [$iterm getName], $buffer after [$cell getName] ($master) on $net"
      incr buffered
    }
  }
  puts "eco: [llength $pins] bank inputs over their slew limit, $resized gates sized up and $buffered buffers added ahead of them"
}

proc fde_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
