# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(FDE_SCAN_CHAINS)

# Find the scan flops of each clock
set domain_cells(clk) [all_registers -clock [get_clocks clk] -cells]
set domain_cells(link_clk) [all_registers -clock [get_clocks link_clk] -cells]
foreach clock {clk link_clk} {
  set flops($clock) {}
  foreach cell $domain_cells($clock) {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops($clock) $inst
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $flops(clk)] + [llength $flops(link_clk)]} {
  utl::error FLW 30 "$scan_flops scan flops, but [llength $flops(clk)] on clk and [llength $flops(link_clk)] on link_clk"
}

# Order flops in columns 50 um wide, up one column and down the next. The
# last sort gives the primary key, so the column is sorted last.
proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / 50000}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Keep the first stage of a synchronizer (meta in fde_sync, stage1 in
# fde_reset_sync) off the end of a chain, where the crossing check forbids it
proc move_first_stage {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp {/(meta|stage1)\$} [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

# Split the clk flops into chains 0 to 6 in equal parts, west to east, and
# put the link_clk flops on chain 7
set ordered [snake_order $flops(clk)]
set core_chains [expr {$chains - 1}]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members($chain) [move_first_stage [lrange $ordered $first $last]]
}
set members($core_chains) [move_first_stage [snake_order $flops(link_clk)]]

# Find the net that a port drives into the block, past its port buffer
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Add a buffer between a port and its net, beside the pin
# The names carry no brackets: extracted parasitics escape them in instance
# names, and the timer then matched none of the buffers' pins.
proc port_buffer {name direction} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set outer [$bterm getNet]
  set base [string map {[ _ ] {}} $name]
  set inner [odb::dbNet_create $block "${base}_buffered"]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  if {$direction eq "input"} {
    set loads [$outer getITerms]
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
    foreach iterm $loads {
      $iterm connect $inner
    }
  } else {
    [$buffer findITerm X] connect $inner
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The scan enable, past the buffer that the flow put on the port
set enable [port_net scan_en]
set loads [$enable getITerms]
if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
  set enable [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Stitch each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members($chain) {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }

  # Drive scan_out from the last flop in place of the RTL's constant
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set constant [$bterm getNet]
  $bterm connect $previous
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }
  port_buffer "scan_in\[$chain\]" input
  port_buffer "scan_out\[$chain\]" output
  puts "scan: chain $chain holds [llength $members($chain)] flops, last [[lindex $members($chain) end] getName]"
}

# Tie the new port buffers to the grid
global_connect
