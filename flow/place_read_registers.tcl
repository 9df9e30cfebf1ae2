# Wrapper read registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($::env(FDE_MACRO_KEEPOUT) * $dbu)}]

# Find the flops that a bank's read data pin drives, through buffers
proc read_registers {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend flops $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flops {*}[read_registers [$output getNet]]
      }
    }
  }
  return $flops
}

# Put each read register just outside the keep-out, facing its data pin,
# and fix it so that global placement draws the rest of its cone after it.
# The first row past the keep-out is the closest legal place.
set moved 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set side [lindex [lsort -integer -index 1 [list \
      [list N [expr {[$box yMax] - $pin_y}]] \
      [list S [expr {$pin_y - [$box yMin]}]] \
      [list E [expr {[$box xMax] - $pin_x}]] \
      [list W [expr {$pin_x - [$box xMin]}]]]] 0 0]
    foreach flop [read_registers [$iterm getNet]] {
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      switch $side {
        N {set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $keepout}]}
        S {set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $keepout - $height}]}
        E {set x [expr {[$box xMax] + $keepout}]; set y [expr {$pin_y - $height / 2}]}
        W {set x [expr {[$box xMin] - $keepout - $width}]; set y [expr {$pin_y - $height / 2}]}
      }
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      $flop setLocation $x $y
      $flop setPlacementStatus LOCKED
      lappend ::fde_read_registers $flop
      incr moved
    }
  }
}
puts "place: $moved read registers put against their banks' pin edges"

# Fence the large units apart along the band
source [file join [file dirname [info script]] place_fences.tcl]
