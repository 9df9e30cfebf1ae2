# Unit fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout $::env(FDE_MACRO_KEEPOUT)
set margin $::env(FDE_FENCE_MARGIN)

proc bank_box {name} {
  set inst [[ord::get_db_block] findInst u_$name/u_macro]
  if {$inst eq "NULL"} {
    utl::error FLW 20 "No bank u_$name/u_macro to fence the units by"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Find the logic band between the rows of banks, and the centre column
# between the input store's halves and the work sets
set south_top 0.0
foreach name {wa0 wa1 wa2 wa3 wb0 wb1 wb2 wb3} {
  set south_top [expr {max($south_top, [lindex [bank_box $name] 3])}]
}
set north_bottom 1e9
foreach name {cs1 is0 is1 is2 is3 cs2} {
  set north_bottom [expr {min($north_bottom, [lindex [bank_box $name] 1])}]
}
set gap [expr {$keepout + $margin}]

# Leave a wider channel along the banks' pin edges, where the steering and
# the store buses run. With 30 um there, global routing overflowed at the
# inner corners of IS1, CS0 and CS3 (run 07).
set channel [expr {$keepout + $::env(FDE_FENCE_CHANNEL)}]
set band_y0 [expr {$south_top + $channel}]
set band_y1 [expr {$north_bottom - $channel}]
set west_x0 [expr {[lindex [bank_box cs0] 2] + $channel}]
set east_x1 [expr {[lindex [bank_box cs3] 0] - $channel}]
set centre_x0 [expr {max([lindex [bank_box is1] 2], [lindex [bank_box wa3] 2]) + $gap}]
set centre_x1 [expr {min([lindex [bank_box is2] 0], [lindex [bank_box wb0] 0]) - $gap}]
set core_y0 [expr {[$core yMin] / double($dbu) + $margin}]
set core_y1 [expr {[$core yMax] / double($dbu) - $margin}]

# Zones, each shared out west to east among its units by cell area. The
# link receivers and loader sit by the input pins, with the link domain's
# reset synchronizers, which otherwise follow their reset pins to the west
# edge, 2.2 mm from the link clock's tree (run 10: link_clk port skew 0.77 ns
# at u_rst_link). The output formatter sits by the output pins, and the
# issue loop with one lane between them. The other two lanes flank the
# centre, so that the read data and coefficients reach every lane within
# about 2 mm, and the tail removers and the weight unit take the band's ends.
# No unit spans the centre.
set zones [list \
  [list $west_x0 $band_y0 [expr {$centre_x0 - $gap}] $band_y1 \
    {tail {u_tail/}} {lane1 {u_xform/lane[1].}}] \
  [list $centre_x0 [expr {$north_bottom + $margin}] $centre_x1 $core_y1 \
    {link {u_smp_rx/ u_chn_rx/ u_loader/ u_rst_link/ u_rst_ready/}}] \
  [list $centre_x0 $core_y0 $centre_x1 [expr {$south_top - $margin}] \
    {output {u_output/}}] \
  [list [expr {$centre_x1 + $gap}] $band_y0 $east_x1 $band_y1 \
    {lane0 {u_xform/lane[0].}} {weight {u_weight/}}] \
  [list $centre_x0 $band_y0 $centre_x1 $band_y1 \
    {transform {u_xform/u_issue/ u_xform/lane[2].}}]]

# Gather each unit's movable cells by the prefix of their names
proc unit_cells {prefixes} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM} || [$inst getGroup] ne "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# Fence each unit in its share of the zone
foreach zone $zones {
  lassign $zone x0 y0 x1 y1
  set units [lrange $zone 4 end]
  set total 0.0
  foreach unit $units {
    lassign $unit name prefixes
    set cells($name) [unit_cells $prefixes]
    set area($name) [cell_area $cells($name)]
    set total [expr {$total + $area($name)}]
  }
  set free [expr {$x1 - $x0 - $margin * ([llength $units] - 1)}]
  set left $x0
  foreach unit $units {
    set name [lindex $unit 0]
    set right [expr {$left + $free * $area($name) / $total}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells($name) {
      $group addInst $inst
    }
    puts [format "place: fence %-9s %6d cells, %5.0f x %5.0f um at (%5.0f, %5.0f), %.2f full" \
      $name [llength $cells($name)] [expr {$right - $left}] [expr {$y1 - $y0}] $left $y0 \
      [expr {$area($name) / (($right - $left) * ($y1 - $y0))}]]
    set left [expr {$right + $margin}]
  }
}
