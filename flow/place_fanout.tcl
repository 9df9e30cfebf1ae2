# Fanout trees for wide nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_fanout $::env(FDE_PLACE_TREE_FANOUT)
set tree_master [[ord::get_db] findMaster $::env(FDE_PLACE_TREE_BUFFER)]

# Split loads, each {iterm x y}, into compact groups of at most size, halving
# along the longer side of their box
proc split_loads {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {int(ceil($count / double($size) / 2)) * $size}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

# Pick the nets with more loads than the limit, except clocks. Repairing such
# a net one buffer at a time re-extracts the whole net after every buffer,
# which took most of an hour on the scan enable and resets.
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      set clock 1
      break
    }
    lappend loads $iterm
  }
  if {!$clock && [llength $loads] > $::env(FDE_PLACE_TREE_MIN_LOADS)} {
    lappend wide [list $net $loads]
  }
}

# Build each tree from the leaves up, a buffer at the centre of each group
set buffers 0
foreach item $wide {
  lassign $item net iterms
  set loads [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  while {[llength $loads] > $tree_fanout} {
    set next {}
    foreach group [split_loads $loads $tree_fanout] {
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $block $tree_master "fanout_tree_$buffers"]
      set output [odb::dbNet_create $block "fanout_tree_net_$buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load $group {
        [lindex $load 0] connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set loads $next
  }
}
puts "place: $buffers buffers in fanout trees of [llength $wide] nets"

# Tie the new buffers to the grid
global_connect
