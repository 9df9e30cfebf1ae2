# Core clock trunk and spines

source [file join [file dirname [info script]] cts_macro_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::fde_trunk_master [[ord::get_db] findMaster $::env(FDE_TRUNK_BUFFER)]
set ::fde_trunk_count 0
set step [expr {$::env(FDE_TRUNK_STEP) * $dbu}]

# A trunk buffer at a point, driven by a net, with a clock net of its own
proc fde_trunk_buffer {input x y} {
  set block [ord::get_db_block]
  set name "clock_trunk_[incr ::fde_trunk_count]"
  set buffer [odb::dbInst_create $block $::fde_trunk_master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# Buffer a path of points in equal stages of at most one step, the last
# buffer at its end
proc fde_trunk_path {input points step} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set goal [expr {$length * $stage / $stages}]
    set walked 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set piece [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$walked + $piece >= $goal - 1} {
        set fraction [expr {$piece > 0 ? ($goal - $walked) / $piece : 0.0}]
        set x [expr {$ax + ($bx - $ax) * $fraction}]
        set y [expr {$ay + ($by - $ay) * $fraction}]
        break
      }
      set walked [expr {$walked + $piece}]
    }
    set net [fde_trunk_buffer $net $x $y]
  }
  return $net
}

# Registers and clock gates on the port's net
set port_net [$block findNet $::env(FDE_TRUNK_CLOCK)]
set pin_box [lindex [[lindex [[$block findBTerm $::env(FDE_TRUNK_CLOCK)] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set registers {}
set gates {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates $iterm
  } else {
    lappend registers [list $iterm $x $y]
  }
}

# Band between the bank rows, and the free span between the turned banks
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
set west_edge [$core xMin]
set east_edge [$core xMax]
set halo [expr {2 * $::env(FDE_MACRO_KEEPOUT) * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $halo} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } elseif {[$core yMax] - [$box yMax] < $halo} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } elseif {[$box xMin] - [$core xMin] < $halo} {
    set west_edge [expr {max($west_edge, [$box xMax] + $halo)}]
    set west_top [expr {[$box yMax] + $halo / 2}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] - $halo)}]
  }
}
set band_y [expr {($south_top + $north_bottom) / 2}]
set gap_y [expr {($west_top + $north_bottom - $halo) / 2}]

# Centre and width of the registers' extent along the band
set by_x [lsort -integer -index 1 $registers]
set span_min [lindex $by_x 0 1]
set span_max [lindex $by_x end 1]
set centre_x [expr {($span_min + $span_max) / 2}]
set width [expr {$span_max - $span_min}]

# Root beside the pin, then down the free span above the west turned bank,
# along the gap under the north row and down to the band's centre line
set root_x [expr {[$core xMin] + 2 * $dbu}]
set root [fde_trunk_buffer $port_net $root_x $pin_y]
set centre [fde_trunk_path $root [list [list $root_x $pin_y] [list $root_x $gap_y] \
  [list $west_edge $gap_y] [list $west_edge $band_y] [list $centre_x $band_y]] $step]
set trunk_buffers $::fde_trunk_count
puts [format "cts: trunk from the pin to the centre at %.0f,%.0f in %d buffers" \
  [expr {$centre_x / double($dbu)}] [expr {$band_y / double($dbu)}] $trunk_buffers]

# Spines from the centre to both ends of the free span. Each repeater is
# kept with the net that arrives at it and the net that it drives.
set arriving [[[[$centre getFirstOutput] getInst] findITerm A] getNet]
set repeaters {}
foreach side {-1 1} end_x [list $west_edge $east_edge] {
  set length [expr {abs($end_x - $centre_x)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set net [expr {$side < 0 ? $centre : [fde_trunk_buffer $arriving $centre_x $band_y]}]
  lappend repeaters [list $side $centre_x $arriving $net]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {$centre_x + $side * $length * $stage / $stages}]
    set input $net
    set net [fde_trunk_buffer $input $x $band_y]
    lappend repeaters [list $side $x $input $net]
  }
}

# Hang a branch buffer on the spine. A tap stands on the segment that
# passes its point. A clock gate's feed stands beside the last repeater on
# the way out from the centre, on the net that arrives there, so that the
# gate's branch skips that repeater's delay. Taps hung there too drove long
# wires and loaded the spine until the tree builder's repair buffered it
# again (trial r14c-3).
proc fde_spine_branch {repeaters centre_x x y early} {
  set side [expr {$x < $centre_x ? -1 : 1}]
  foreach repeater $repeaters {
    lassign $repeater repeater_side repeater_x input output
    if {$repeater_side == $side && abs($repeater_x - $centre_x) <= abs($x - $centre_x)} {
      set best [expr {$early ? [list $repeater_x $input] : [list $x $output]}]
    }
  }
  lassign $best place_x net
  return [fde_trunk_buffer $net $place_x $y]
}

# Taps evenly along the registers' extent. Each tap drives two halves of
# its share, the registers north and south of the centre line, each from a
# buffer at their mean position, since the tree builder hung registers up
# to 770 um from their leaves on taps that spanned the band's full height
# (trial r14c-7). The extra stage costs nothing: every tap's branch is
# early and is delayed again by the balance.
set tap_count $::env(FDE_TRUNK_TAPS)
set share [expr {$width / double($tap_count)}]
set halves [dict create]
foreach entry $registers {
  lassign $entry iterm x y
  set index [expr {min($tap_count - 1, max(0, int(($x - $span_min) / $share)))}]
  dict lappend halves [list $index [expr {$y < $band_y}]] $entry
}
set taps {}
set ::fde_tree_roots {}
for {set index 0} {$index < $tap_count} {incr index} {
  set x [expr {min($east_edge, max($west_edge, $span_min + $share * ($index + 0.5)))}]
  set tap [fde_spine_branch $repeaters $centre_x $x $band_y 0]
  lappend taps $tap
  foreach south {0 1} {
    if {![dict exists $halves [list $index $south]]} {
      continue
    }
    set members [dict get $halves [list $index $south]]
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 2]
    }
    set half [fde_trunk_buffer $tap $x [expr {$sum / [llength $members]}]]
    foreach entry $members {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $half
    }
    lappend ::fde_tree_roots $half
    puts "cts: tap [$tap getName] [expr {$south ? "south" : "north"}] half drives [llength $members] registers"
  }
}

# Move each clock gate to the centre of its registers, where the tree
# builder puts the root of its branch and would move the gate itself, and
# feed it from the spine
set ::fde_gate_feeds [dict create]
set clock_nets {}
foreach iterm $gates {
  set inst [$iterm getInst]
  set gclk [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach sink [$gclk getITerms] {
    if {![$sink isOutputSignal]} {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      lappend xs $sink_x
      lappend ys $sink_y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  $inst setLocation $x $y
  set feed [fde_spine_branch $repeaters $centre_x $x $band_y 1]
  if {abs($y - $band_y) > $step} {
    set feed [fde_trunk_path $feed [list [list $x $band_y] [list $x $y]] $step]
  }
  $iterm disconnect
  $iterm connect $feed
  dict set ::fde_gate_feeds [$inst getName] [$feed getName]
  lappend clock_nets $gclk
  lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
  puts [format "cts: gate %s at %.0f,%.0f fed from %.0f,%.0f" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}]]
}

# Remove the spine repeaters that were left with nothing to drive
set removed 0
foreach repeater [lreverse $repeaters] {
  lassign $repeater side x input output
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy [[$output getFirstOutput] getInst]
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "cts: [expr {$::fde_trunk_count - $trunk_buffers - $removed}] buffers in the spines, taps and gate feeds"

# Give each other clock a trunk of its own, from a root beside its pin to
# the centre of its registers, where the tree builder takes over. Left to
# the tree builder, link_clk's pin drove 1.8 mm of wire.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name eq $::env(FDE_TRUNK_CLOCK)} {
      continue
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      lappend sinks $iterm
      lappend xs $sink_x
      lappend ys $sink_y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set first $::fde_trunk_count
    set start [fde_trunk_buffer $net $root_x $port_y]
    set end [fde_trunk_path $start [list [list $root_x $port_y] [list $root_x $gap_y] \
      [list $x $gap_y] [list $x $y]] $step]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $end
    }
    lappend clock_nets $end
    puts "cts: $name from its pin to its registers' centre in [expr {$::fde_trunk_count - $first}] buffers"
  }
}

# Build the lower tree from the taps' halves, the gates and the other
# clocks' trunks. The tree builder builds no tree on a net that this list
# leaves out, the gates' own included.
set ::fde_tap_nets {}
foreach tap $taps {
  lappend ::fde_tap_nets [$tap getName]
}
set names {}
foreach net [concat $::fde_tree_roots $clock_nets] {
  lappend names [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $names " "]]]
puts "cts: [llength $names] nets for the tree builder"
