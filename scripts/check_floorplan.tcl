# Floorplan and scan rules on the placed design
#
# Usage:
#   CHECK_DB=build/medano/results/ihp-sg13g2/medano/base/3_place.odb CHECK_CONFIG=flow/config.mk \
#     openroad -no_init -exit scripts/check_floorplan.tcl
# It prints each rule as it goes and exits 1 if any fails. make check-floorplan
# runs it, and make check-floorplan-test shows it failing on a copy of the
# database with CS0 turned to R0 and on settings with another core area.

set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the flow settings: plain "export NAME = value" lines
set config_path $::env(CHECK_CONFIG)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set config [open $config_path]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) [string map [list {$(FDE_FLOW)} $flow_dir] $value]
  }
}
close $config
foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER FDE_SCAN_CHAINS FDE_MACRO_KEEPOUT FDE_PIN_ORDER} {
  if {![info exists setting($name)]} {
    puts "check: FAIL  $config_path sets $name"
    exit 1
  }
}
puts "check: settings from $config_path, database $::env(CHECK_DB)"

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout $setting(FDE_MACRO_KEEPOUT)

#-----------------------------------------------------------------------------
# Outline and utilization
#-----------------------------------------------------------------------------

set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
check [expr {abs($ratio - 4.0) <= 0.04}] "die [format %.2f $die_width] x [format %.2f $die_height] um is 4:1 within 1% ([format %.4f $ratio])"

lassign $setting(DIE_AREA) - - die_x1 die_y1
check [expr {abs([um [$die xMax]] - $die_x1) < 0.01 && abs([um [$die yMax]] - $die_y1) < 0.01}] "die equals DIE_AREA $setting(DIE_AREA)"

lassign $setting(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set site 0.48
set row 3.78
check [expr {abs([um [$core xMin]] - $core_x0) < $site && abs([um [$core yMin]] - $core_y0) < $row \
  && abs([um [$core xMax]] - $core_x1) < $site && abs([um [$core yMax]] - $core_y1) < $row}] \
  "core [format "%.2f %.2f %.2f %.2f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] equals CORE_AREA $setting(CORE_AREA)"

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set settings_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_property [odb::dbDoubleProperty_find $block fde_start_cell_area]
if {$start_property eq "NULL"} {
  check 0 "the database records the synthesized cell area"
} else {
  set start_area [$start_property getValue]
  set start [expr {100.0 * ($macro_area + $start_area) / $settings_core}]
  check [expr {abs($start - 52.0) <= 1.0}] "starting utilization [format %.2f $start]% (macros [format %.0f $macro_area] um2, synthesized cells [format %.0f $start_area] um2, core of CORE_AREA) is 52% within 1 point"
}
puts "check: info  utilization now [format %.2f [expr {100.0 * ($macro_area + $cell_area) / $settings_core}]]% with [format %.0f $cell_area] um2 of cells"

#-----------------------------------------------------------------------------
# Macros
#-----------------------------------------------------------------------------

# Find each bank by master and name
set expected_master(IS) RM_IHPSG13_1P_1024x64_c2_bm_bist
set expected_master(CS) RM_IHPSG13_1P_1024x64_c2_bm_bist
set expected_master(WA) RM_IHPSG13_2P_1024x32_c2_bm_bist
set expected_master(WB) RM_IHPSG13_2P_1024x32_c2_bm_bist
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[regexp {^u_(is|cs|wa|wb)([0-3])/u_macro$} [$inst getName] -> store index]} {
    set name [string toupper $store$index]
    set bank($name) $inst
    check [expr {[[$inst getMaster] getName] eq $expected_master([string toupper $store])}] "$name is a $expected_master([string toupper $store])"
  } else {
    check 0 "macro [$inst getName] is a store bank"
  }
}
check [expr {[array size bank] == 16 && [llength $macros] == 16}] "16 banks found ([array size bank])"
if {[array size bank] != 16} {
  puts "check: stopped, [expr {$failures}] failed"
  exit 1
}

# The side that a bank's signal pins face, from its LEF pins and orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      lappend edges S
    } elseif {[$box yMax] == [$master getHeight]} {
      lappend edges N
    } elseif {[$box xMin] == 0} {
      lappend edges W
    } else {
      lappend edges E
    }
  }
  set counted [lmap side [lsort -unique $edges] {list [llength [lsearch -all $edges $side]] $side}]
  set edge [lindex [lsort -integer -index 0 $counted] end 1]
  set turns {R0 {S S N N W W E E} MX {S N N S W W E E} MY {S S N N W E E W} R180 {S N N S W E E W}
    R90 {S E E N N W W S} R270 {S W W N N E E S} MXR90 {S W W S N E E N} MYR90 {S E E S N W W N}}
  return [dict get [dict get $turns [$inst getOrient]] $edge]
}

foreach {names orient side} {
  {WA0 WA1 WA2 WA3 WB0 WB1 WB2 WB3} MX N
  {CS1 IS0 IS1 IS2 IS3 CS2} R0 S
  {CS0} R90 E
  {CS3} R270 W
} {
  foreach name $names {
    set inst $bank($name)
    check [expr {[$inst getOrient] eq $orient}] "$name is $orient ([$inst getOrient])"
    check [expr {[pin_side $inst] eq $side}] "$name has its pins facing $side ([pin_side $inst])"
    check [$inst isFixed] "$name is fixed ([$inst getPlacementStatus])"
  }
}

# Edges and order
proc box {name} {
  return [$::bank($name) getBBox]
}
foreach name {WA0 WA1 WA2 WA3 WB0 WB1 WB2 WB3} {
  check [expr {[[box $name] yMin] == [$core yMin]}] "$name stands on the south edge of the core"
}
foreach name {CS1 IS0 IS1 IS2 IS3 CS2} {
  check [expr {[$core yMax] - [[box $name] yMax] < $row * $dbu}] "$name stands on the north edge of the core"
}
check [expr {[[box CS0] xMin] == [$core xMin]}] "CS0 stands on the west edge of the core"
check [expr {[$core xMax] - [[box CS3] xMax] < $site * $dbu}] "CS3 stands on the east edge of the core"
check [expr {[[box WA0] xMin] == [$core xMin] && [$core xMax] - [[box WB3] xMax] < $site * $dbu}] "the south row spans the full width"

set south {WA0 WA1 WA2 WA3 WB0 WB1 WB2 WB3}
set north {CS1 IS0 IS1 IS2 IS3 CS2}
foreach {row_name order} [list south $south north $north] {
  set sorted [lmap item [lsort -integer -index 0 [lmap name $order {list [[box $name] xMin] $name}]] {lindex $item 1}]
  check [expr {$sorted eq $order}] "the $row_name row runs $order west to east ($sorted)"
}
set gaps {}
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  lappend gaps [list [expr {[[box $right] xMin] - [[box $left] xMax]}] $left]
}
check [expr {[lindex [lsort -integer -index 0 $gaps] end 1] eq "WA3"}] "the output pin gap, the widest in the south row, lies between WA3 and WB0"
set gaps {}
foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
  lappend gaps [list [expr {[[box $right] xMin] - [[box $left] xMax]}] $left]
}
check [expr {[lindex [lsort -integer -index 0 $gaps] end 1] eq "IS1"}] "the input pin gap, the widest in the north row, lies between IS1 and IS2"
check [expr {[[box CS0] yMin] >= [[box WA0] yMax] && [[box CS0] xMax] <= [[box CS1] xMin]}] "CS0 lies above the south row and west of the north row"
check [expr {[[box CS3] yMin] >= [[box WB3] yMax] && [[box CS3] xMin] >= [[box CS2] xMax]}] "CS3 lies above the south row and east of the north row"

#-----------------------------------------------------------------------------
# Keep-outs
#-----------------------------------------------------------------------------

set margin [expr {round($keepout * $dbu)}]
set close_pairs 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($dx, $dy) < $margin} {
      incr close_pairs
      puts "check: info  [$first getName] and [$second getName] are [format %.2f [um [expr {max($dx, $dy)}]]] um apart"
    }
  }
}
check [expr {$close_pairs == 0}] "banks are $keepout um apart or more"

# Cells are held out of the keep-outs by the rows once legalized; a database
# from global placement is not legalized yet, so only the rows are judged there
set legalized [expr {![info exists ::env(CHECK_GLOBAL)] || $::env(CHECK_GLOBAL) == 0}]
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$cell xMax] > [$m xMin] - $margin && [$cell xMin] < [$m xMax] + $margin \
        && [$cell yMax] > [$m yMin] - $margin && [$cell yMin] < [$m yMax] + $margin} {
      if {$intruders < 5} {
        puts "check: info  [$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
      break
    }
  }
}
if {$legalized} {
  check [expr {$intruders == 0}] "no cell lies within $keepout um of a bank ($intruders do)"
} else {
  puts "check: info  cells are not legalized at global placement, so only the rows' keep-outs are judged"
}

set bad_rows 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$r xMax] > [$m xMin] - $margin + 1 && [$r xMin] < [$m xMax] + $margin - 1 \
        && [$r yMax] > [$m yMin] - $margin + 1 && [$r yMin] < [$m yMax] + $margin - 1} {
      incr bad_rows
      break
    }
  }
}
check [expr {$bad_rows == 0}] "no row reaches into a keep-out ($bad_rows do)"

#-----------------------------------------------------------------------------
# Pins
#-----------------------------------------------------------------------------

source $setting(FDE_PIN_ORDER)
proc expand_pins {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

set span(north) [list [[box IS1] xMax] [[box IS2] xMin]]
set span(south) [list [[box WA3] xMax] [[box WB0] xMin]]
set span(west) [list [[box CS0] yMax] [$die yMax]]
set layers(north) {Metal2 Metal4}
set layers(south) {Metal2 Metal4}
set layers(west) {Metal3}
set prefix(north) {n_*}
set prefix(south) {s_*}
set prefix(west) {clk link_clk rst_n link_rst_n test_mode scan_en scan_in* scan_out*}
set listed {}
foreach edge {north south west} {
  set names [expand_pins $pin_order($edge)]
  lappend listed {*}$names
  set wrong 0
  set placed {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      puts "check: info  $name is not a placed port"
      incr wrong
      continue
    }
    set matches 0
    foreach pattern $prefix($edge) {
      if {[string match $pattern $name]} {
        set matches 1
      }
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lassign $span($edge) low high
    switch $edge {
      north {set on_edge [expr {[$pin_box yMax] == [$die yMax]}]; set along [$pin_box xCenter]}
      south {set on_edge [expr {[$pin_box yMin] == [$die yMin]}]; set along [$pin_box xCenter]}
      west {set on_edge [expr {[$pin_box xMin] == [$die xMin]}]; set along [$pin_box yCenter]}
    }
    if {!$matches || !$on_edge || $along < $low || $along > $high || $layer ni $layers($edge)} {
      if {$wrong < 5} {
        puts "check: info  $name is on $layer at [format %.2f [um $along]] um, not on the $edge edge between [format %.2f [um $low]] and [format %.2f [um $high]] on $layers($edge)"
      }
      incr wrong
    }
    lappend placed [list $along $name]
  }
  check [expr {$wrong == 0}] "[llength $names] pins on the $edge edge, in their gap, on $layers($edge) ($wrong are not)"
  set sorted [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
  check [expr {$sorted eq $names}] "the $edge pins follow the pin order"
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
check [expr {[lsort $ports] eq [lsort $listed]}] "the pin order names every port once ([llength $ports] ports)"

#-----------------------------------------------------------------------------
# Routing layers
#-----------------------------------------------------------------------------

check [expr {$setting(MAX_ROUTING_LAYER) eq "Metal5"}] "signals route up to Metal5 (MAX_ROUTING_LAYER $setting(MAX_ROUTING_LAYER))"
check [expr {$setting(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] "signals route from Metal1 or Metal2 (MIN_ROUTING_LAYER $setting(MIN_ROUTING_LAYER))"
# Decode each signal net's wire: every path's layer and every via's top
# layer must lie at Metal5 or below
set high_wires 0
set decoded 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr decoded
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer NULL
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
      incr high_wires
      break
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire lies above Metal5 ($high_wires of $decoded routed nets do)"

#-----------------------------------------------------------------------------
# Scan
#-----------------------------------------------------------------------------

check [expr {$setting(FDE_SCAN_CHAINS) == 8}] "the settings state 8 scan chains (FDE_SCAN_CHAINS $setting(FDE_SCAN_CHAINS))"
set chains_property [odb::dbIntProperty_find $block fde_scan_chains]
check [expr {$chains_property ne "NULL" && [$chains_property getValue] == 8}] "the scan configuration in the database states 8 chains"
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan
  } else {
    incr plain
    if {$plain <= 5} {
      puts "check: info  [$inst getName] ([$master getName]) is not a scan flop"
    }
  }
}
check [expr {$plain == 0 && $scan > 0}] "every flop is a scan flop ($scan scan, $plain not)"
foreach bus {scan_in scan_out} {
  set bits 0
  for {set bit 0} {$bit < 8} {incr bit} {
    if {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {
      incr bits
    }
  }
  check [expr {$bits == 8 && [$block findBTerm "$bus\[8\]"] eq "NULL"}] "$bus has 8 bits"
}

# Follow a net through buffers and delay cells to the scan data pins and
# ports it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Trace the chains from scan_in to scan_out
set traced 0
set sizes {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain $chain starts at scan_in\[$chain\]"
    continue
  }
  set length 0
  set ports {}
  set end ""
  set last ""
  set net [$bterm getNet]
  while {$length <= $scan} {
    set loads [scan_loads $net]
    set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
    set outs [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0]
      lappend ports [clock_port $last]
      incr length
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    } else {
      set end [join $outs]
      break
    }
  }
  set clocks [lsort -unique $ports]
  set expected [expr {$chain < 7 ? "clk" : "link_clk"}]
  set ends_well [expr {$last ne "" && ![regexp {/(meta|stage1)\$} [$last getName]]}]
  check [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flops to $end"
  check [expr {$clocks eq $expected}] "chain $chain holds only $expected flops ($clocks)"
  check $ends_well "chain $chain does not end on a synchronizer's first stage"
  incr traced $length
  if {$chain < 7} {
    lappend sizes $length
  }
}
# Hold the clk chains to the scan split bar, which revision B's layout ECO
# widens by the flops that it adds to one chain
set spread 1
if {[info exists ::env(CHECK_SPLIT_SPREAD)]} {
  set spread $::env(CHECK_SPLIT_SPREAD)
}
set sizes [lsort -integer $sizes]
check [expr {[lindex $sizes end] - [lindex $sizes 0] <= $spread}] "chains 0 to 6 hold equal parts ([lindex $sizes 0] to [lindex $sizes end] flops, at most $spread apart)"
check [expr {$traced == $scan}] "the chains hold every scan flop once ($traced of $scan)"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
