# Legalising and routing an ECO's change on the routed layout, shared by
# the timing ECO (flow/eco.tcl) and its post-route hold round
# (flow/eco_hold.tcl)

# Every cell's master and place, to find what a repair touches
proc fde_eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalise the cells that are new or resized since the snapshot, holding
# every other cell, take up the wires of every signal net of a cell that is
# new, resized or moved, and route those nets. Every other net keeps its
# wires, which the router then leaves alone in its first passes. Then
# repair the antennas of the detailed routes and route the diodes, for a
# few rounds, since a rerouted net can break the rule again. The caller
# has started the incremental global route before changing the database.
proc fde_eco_route_change {block before} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  set wires 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }

  # Count the signal nets left to route, which should be the touched ones only
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [$net getTermCount] > 1} {
      incr unrouted
    }
  }
  puts "eco: $changed cells added, resized or moved; wires of $wires of [dict size $touched] nets taken up; $unrouted signal nets without wires"

  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args

  set rounds 0
  set antennas [check_antennas]
  puts "eco: $antennas nets over the antenna ratio after detailed routing"
  while {$antennas > 0 && $rounds < $::env(FDE_ECO_ANTENNA_ROUNDS)} {
    incr rounds
    if {![repair_antennas -iterations 1 -ratio_margin $::env(FDE_ECO_ANTENNA_MARGIN)]} {
      break
    }
    global_connect
    check_placement
    detailed_route {*}$route_args
    set antennas [check_antennas]
    puts "eco: $antennas nets over the antenna ratio after antenna round $rounds"
  }
}
