# Macro clock lead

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

# Connect each bank clock pin to the nearest inner net of the tree below its
# own clock net, one that drives only tree buffers and has room for a load
proc fde_reconnect_macro_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::fde_macro_clocks {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set root [$block findNet $net_name]
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Walk the tree below the bank's net
    set best NULL
    set best_depth 0
    set best_distance -1
    set frontier [list $root 0]
    while {[llength $frontier] > 0} {
      set next {}
      foreach {net depth} $frontier {
        set buffers {}
        set leaf 0
        foreach sink [$net getITerms] {
          if {[$sink isOutputSignal] || [[$sink getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          set sink_inst [$sink getInst]
          if {[string match sg13g2_buf_* [[$sink_inst getMaster] getName]]} {
            lappend buffers $sink_inst
          } else {
            set leaf 1
          }
        }
        if {$depth > 0 && !$leaf && [llength $buffers] > 0 && [llength [$net getITerms]] < 8} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best $net
              set best_depth $depth
              set best_distance $distance
            }
          }
        }
        foreach buffer $buffers {
          foreach out [$buffer getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet] [expr {$depth + 1}]
            }
          }
        }
      }
      set frontier $next
    }
    if {$best eq "NULL"} {
      utl::error FLW 30 "No inner tree net below $net_name for $inst_name/$pin"
    }
    $iterm connect $best
    puts "cts: $inst_name/$pin on [$best getName] (tree level $best_depth, [format %.0f [expr {$best_distance / double($dbu)}]] um from its driver)"
  }
}
