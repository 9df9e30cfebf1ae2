# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set keepout $::env(FDE_MACRO_KEEPOUT)

# Find the 16 banks by master and instance name
set bank_master(is) RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_master(cs) RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_master(wa) RM_IHPSG13_2P_1024x32_c2_bm_bist
set bank_master(wb) RM_IHPSG13_2P_1024x32_c2_bm_bist
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_(is|cs|wa|wb)([0-3])/u_macro$} [$inst getName] -> store index]} {
    utl::error FLW 1 "Macro [$inst getName] ($master) is not a store bank"
  }
  if {$master ne $bank_master($store)} {
    utl::error FLW 2 "[$inst getName] is a $master, not a $bank_master($store)"
  }
  set bank([string toupper $store$index]) $inst
}
if {[array size bank] != 16} {
  utl::error FLW 3 "Found [array size bank] store banks, not 16"
}

# Find the edge of a master that holds its signal pins
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set count(S) 0
  set count(N) 0
  set count(W) 0
  set count(E) 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr count(S)
    } elseif {[$box yMax] == $height} {
      incr count(N)
    } elseif {[$box xMin] == 0} {
      incr count(W)
    } elseif {[$box xMax] == $width} {
      incr count(E)
    }
  }
  set edge S
  foreach side {N W E} {
    if {$count($side) > $count($edge)} {
      set edge $side
    }
  }
  return $edge
}

# Pick the first orientation that turns a master's pin edge toward a side,
# keeping the order of pins along the edge where a mirror does
proc facing_orient {master toward} {
  set turns {
    R0 {S S N N W W E E}
    MX {S N N S W W E E}
    MY {S S N N W E E W}
    R180 {S N N S W E E W}
    R90 {S E E N N W W S}
    R270 {S W W N N E E S}
  }
  set edge [pin_edge $master]
  foreach {orient map} $turns {
    if {[dict get $map $edge] eq $toward} {
      return $orient
    }
  }
}

# Snap a coordinate up or down onto the site or row grid from the core's
# corner, so that every keep-out keeps at least its width
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $step}]
}

# Place one bank with its lower left corner at x y, its pins toward a side
proc place_bank {name inst x y toward} {
  set master [$inst getMaster]
  set orient [facing_orient $master $toward]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "place $name [$inst getName]: pins on the LEF's [pin_edge $master] edge, $orient faces them $toward, at [format "%.2f %.2f" $x $y]"
}

set site 0.48
set row 3.78
set sram_2p_width [expr {[[$bank(WA0) getMaster] getWidth] / double($dbu)}]
set sram_2p_height [expr {[[$bank(WA0) getMaster] getHeight] / double($dbu)}]
set sram_1p_width [expr {[[$bank(IS0) getMaster] getWidth] / double($dbu)}]
set sram_1p_height [expr {[[$bank(IS0) getMaster] getHeight] / double($dbu)}]

# Banks in a row touch only with pinless sides and share one keep-out. A
# pin edge gets two, as a channel for its wires.

# South row: work set A from the west, work set B from the east, the output
# pin gap between them, pins facing north
set x $core_x0
foreach name {WA0 WA1 WA2 WA3} {
  set x [snap $x $core_x0 $site up]
  place_bank $name $bank($name) $x $core_y0 N
  set x [expr {$x + $sram_2p_width + $keepout}]
}
set x [expr {$core_x1 - $sram_2p_width}]
foreach name {WB3 WB2 WB1 WB0} {
  set x [snap $x $core_x0 $site down]
  place_bank $name $bank($name) $x $core_y0 N
  set x [expr {$x - $keepout - $sram_2p_width}]
}

# Channel store ends, turned, above the south row, pins facing the core.
# The pins of WA0 and WB3 under them need a channel out to the band, so
# the turned banks stand higher than two keep-outs. With 40 um, global
# routing overflowed in those corners (run 07).
set y [snap [expr {$core_y0 + $sram_2p_height + 2 * $keepout + $::env(FDE_CORNER_CHANNEL)}] $core_y0 $row up]
place_bank CS0 $bank(CS0) $core_x0 $y E
place_bank CS3 $bank(CS3) [snap [expr {$core_x1 - $sram_1p_height}] $core_x0 $site down] $y W

# North row between them: CS1 IS0 IS1, the input pin gap, IS2 IS3 CS2,
# pins facing south
set y [snap [expr {$core_y1 - $sram_1p_height}] $core_y0 $row down]
set x [expr {$core_x0 + $sram_1p_height + 2 * $keepout}]
foreach name {CS1 IS0 IS1} {
  set x [snap $x $core_x0 $site up]
  place_bank $name $bank($name) $x $y S
  set x [expr {$x + $sram_1p_width + $keepout}]
}
set x [expr {$core_x1 - $sram_1p_height - 2 * $keepout - $sram_1p_width}]
foreach name {CS2 IS3 IS2} {
  set x [snap $x $core_x0 $site down]
  place_bank $name $bank($name) $x $y S
  set x [expr {$x - $keepout - $sram_1p_width}]
}

# Check that the gaps hold the pins and the channels
set output_gap [expr {[[$bank(WB0) getBBox] xMin] - [[$bank(WA3) getBBox] xMax]}]
set input_gap [expr {[[$bank(IS2) getBBox] xMin] - [[$bank(IS1) getBBox] xMax]}]
foreach {name gap} [list output $output_gap input $input_gap] {
  puts "place: $name pin gap [format %.1f [expr {$gap / double($dbu)}]] um"
  if {$gap < 2 * $keepout * $dbu} {
    utl::error FLW 4 "The $name pin gap is narrower than two keep-outs"
  }
}
