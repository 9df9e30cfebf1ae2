# Revision B early exit on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_revb.odb 6_0_revb.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read revision B's cones
source $::env(FDE_REVB_CONES)
puts "eco: [llength $revb_registers] changed registers, [llength $revb_cells] cone cells, [dict size $revb_boundary] edge nets"

# Record masters and places
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start the incremental route
source [file join [file dirname [info script]] .. .. flow route_layers.tcl]
remove_fillers
global_route -start_incremental

# Name helpers
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc is_internal {name} {
  return [regexp {^_[0-9]+_$} [lindex [split [plain_name $name] /] end]]
}

# Match a register by its output net where synthesis numbered the
# instance, as it does the sequencer's state flops.
proc register_key {name q_net} {
  if {[is_internal $name] && $q_net ne ""} {
    return "net [plain_name $q_net]"
  }
  return "inst [plain_name $name]"
}

proc hierarchy {name} {
  set parts [split $name /]
  return [join [lrange $parts 0 end-1] /]
}

# Name new objects with a revb_ prefix. Cells and nets share one name space
# in the netlist that sign-off writes, so each name is checked against both.
proc new_name {name} {
  set block [ord::get_db_block]
  set leaf [lindex [split $name /] end]
  set base [string trimleft $leaf _]
  set prefix [hierarchy $name]
  set candidate [expr {$prefix eq "" ? "revb_$base" : "$prefix/revb_$base"}]
  set unique $candidate
  set count 0
  while {[$block findInst $unique] ne "NULL" || [$block findNet $unique] ne "NULL"} {
    set unique "${candidate}_[incr count]"
  }
  return $unique
}

# Connectivity helpers
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_antenna {inst} {
  return [string match *ANTENNA* [[$inst getMaster] getType]]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
      lappend result $iterm
    }
  }
  return $result
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Net ahead of buffers and delay cells
proc root_net {net} {
  while {[set driver [driver_iterm $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [buffer_input_net [$driver getInst]]
  }
  return $net
}

# Nets of a buffer tree
proc tree_nets {net} {
  set result [list $net]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[driver_iterm_of $inst] getNet]
      if {$out ne "NULL"} {
        lappend result {*}[tree_nets $out]
      }
    }
  }
  return $result
}

proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cell function and swappable pins
proc family {master_name} {
  return [regsub {_[0-9]+$} $master_name {}]
}

proc pin_group {family pin} {
  if {[regexp {^sg13g2_(and|or|nand|nor|xor|xnor)[234]b?$} $family]} {
    return [expr {[string match *_N $pin] ? $pin : "*"}]
  }
  if {[regexp {^sg13g2_[ao][0-9]+[ao]i?$} $family]} {
    return [string index $pin 0]
  }
  return $pin
}

proc input_signature {family pins_and_roots} {
  set groups [dict create]
  foreach {pin root} $pins_and_roots {
    dict lappend groups [pin_group $family $pin] [$root getName]
  }
  set signature {}
  foreach group [lsort [dict keys $groups]] {
    lappend signature $group [lsort [dict get $groups $group]]
  }
  return $signature
}

# Index layout registers and macros
set layout_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set q ""
  set out [driver_iterm_of $inst]
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    set q [[$out getNet] getName]
  }
  dict set layout_registers [register_key [$inst getName] $q] $inst
}
puts "eco: [dict size $layout_registers] registers and macros in the layout"

# Index cone cells by output
set revb_driver [dict create]
foreach cell $revb_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 61 "eco: no master $master_name for $name"
  }
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set revb_driver $net $cell
    }
  }
}

# Find the changed modules. A net name inside one of them may now carry
# another function, so their nets are matched by function only.
set changed_modules [dict create]
foreach register $revb_registers {
  dict set changed_modules [hierarchy [lindex $register 0]] 1
}

# Create the new registers. Revision A's synthesis removed them, so they
# take revision B's names and the scan twins of its flops.
set net_map [dict create]
set reused [dict create]
set new_registers {}
set register_insts [dict create]
foreach register $revb_registers {
  lassign $register name master_name pins
  set q ""
  foreach {pin net} $pins {
    if {$pin eq "Q"} {
      set q $net
    }
  }
  set key [register_key $name $q]
  if {[dict exists $layout_registers $key]} {
    dict set register_insts $name [dict get $layout_registers $key]
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_d} $master_name sg13g2_sd]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 62 "eco: no scan twin of $master_name for $name"
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  set net_name $q
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name [new_name $q]
  }
  set q_net [odb::dbNet_create $block $net_name]
  [$inst findITerm Q] connect $q_net
  dict set net_map $q $q_net
  dict set reused $q $q_net
  dict set register_insts $name $inst
  dict set layout_registers $key $inst
  lappend new_registers $inst
}
puts "eco: [llength $new_registers] new registers: [lmap inst $new_registers {$inst getName}]"

# Layout net of a cone edge
proc edge_net {net_name} {
  upvar #0 revb_boundary revb_boundary layout_registers layout_registers
  set block [ord::get_db_block]
  lassign [dict get $revb_boundary $net_name] kind driver pin
  switch $kind {
    register {
      set key [register_key $driver $net_name]
      if {[dict exists $layout_registers $key]} {
        set iterm [[dict get $layout_registers $key] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        set driver_iterm [driver_iterm [root_net $net]]
        if {$driver_iterm ne "NULL" && [[[$driver_iterm getInst] getMaster] isSequential]} {
          return $net
        }
      }
    }
    port {
      set bterm [$block findBTerm $driver]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set net [$bterm getNet]
        set port_loads [loads $net]
        if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
          set net [[driver_iterm_of [[lindex $port_loads 0] getInst]] getNet]
        }
        return $net
      }
    }
  }
  utl::error FLW 63 "eco: edge net $net_name ($kind $driver $pin) has no counterpart in the layout"
}

# Logic simulation. Values are bit vectors, one bit a pattern, over the
# root nets of registers, macros and ports, and cell functions come from
# Liberty.
set functions [dict create]
proc cell_function {master_name} {
  upvar #0 functions functions
  if {![dict exists $functions $master_name]} {
    set cell [lindex [get_lib_cells */$master_name] 0]
    set iterator [$cell liberty_port_iterator]
    set result {}
    while {[$iterator has_next]} {
      set port [$iterator next]
      set text [$port function]
      if {$text eq "1"} {
        set result [list [$port name] -1]
      } elseif {$text ne ""} {
        set expression [string map {! ~ * & + |} $text]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
        set result [list [$port name] $expression]
      }
    }
    $iterator finish
    dict set functions $master_name $result
  }
  return [dict get $functions $master_name]
}

proc is_variable {root} {
  set driver [driver_iterm $root]
  if {$driver eq "NULL"} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Evaluate a cell
proc apply_function {master_name inputs mask} {
  lassign [cell_function $master_name] pin expression
  array set value $inputs
  return [expr "($expression) & $mask"]
}

# Layout net value
proc layout_value {net state} {
  upvar #0 $state sim
  set root [root_net $net]
  set name [$root getName]
  if {[dict exists $sim(memo) $name]} {
    return [dict get $sim(memo) $name]
  }
  if {[is_variable $root]} {
    if {![dict exists $sim(values) $name]} {
      if {$sim(exact)} {
        error "variable $name outside the support"
      }
      set bits 0
      for {set word 0} {$word < 8} {incr word} {
        set bits [expr {($bits << 32) | int(rand() * 4294967296.0)}]
      }
      dict set sim(values) $name $bits
    }
    set result [dict get $sim(values) $name]
  } else {
    set inst [[driver_iterm $root] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [layout_value [$iterm getNet] $state]
      }
    }
    set result [apply_function [[$inst getMaster] getName] $inputs $sim(mask)]
  }
  dict set sim(memo) $name $result
  return $result
}

# Revision B net value
proc revb_value {net_name state} {
  upvar #0 $state sim revb_driver revb_driver revb_boundary revb_boundary reused reused
  set key "revb $net_name"
  if {[dict exists $sim(memo) $key]} {
    return [dict get $sim(memo) $key]
  }
  if {[dict exists $reused $net_name]} {
    set result [layout_value [dict get $reused $net_name] $state]
  } elseif {[dict exists $revb_boundary $net_name]} {
    set result [layout_value [edge_net $net_name] $state]
  } else {
    lassign [dict get $revb_driver $net_name] name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    foreach {pin input} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
        lappend inputs $pin [revb_value $input $state]
      }
    }
    if {[string match sg13g2_buf_* $master_name]} {
      set result [lindex $inputs 1]
    } else {
      set result [apply_function $master_name $inputs $sim(mask)]
    }
  }
  dict set sim(memo) $key $result
  return $result
}

# Support of a net
proc layout_support {net} {
  upvar #0 support_memo memo
  set root [root_net $net]
  set name [$root getName]
  if {![dict exists $memo $name]} {
    if {[is_variable $root]} {
      set result [list $name]
    } else {
      set result {}
      foreach iterm [[[driver_iterm $root] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend result {*}[layout_support [$iterm getNet]]
        }
      }
      set result [lsort -unique $result]
    }
    dict set memo $name $result
  }
  return [dict get $memo $name]
}

proc revb_support {net_name} {
  upvar #0 support_memo memo revb_driver revb_driver revb_boundary revb_boundary reused reused
  set key "revb $net_name"
  if {![dict exists $memo $key]} {
    if {[dict exists $reused $net_name]} {
      set result [layout_support [dict get $reused $net_name]]
    } elseif {[dict exists $revb_boundary $net_name]} {
      set result [layout_support [edge_net $net_name]]
    } else {
      lassign [dict get $revb_driver $net_name] name master_name pins
      set master [[ord::get_db] findMaster $master_name]
      set result {}
      foreach {pin input} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
          lappend result {*}[revb_support $input]
        }
      }
      set result [lsort -unique $result]
    }
    dict set memo $key $result
  }
  return [dict get $memo $key]
}

# Prove a pair of nets equal over every input. Past 20 inputs the vectors
# grow too long, and the cell is copied instead.
proc proven_equal {net_name net} {
  upvar #0 exact sim
  set variables [lsort -unique [concat [revb_support $net_name] [layout_support $net]]]
  set count [llength $variables]
  if {$count > 20} {
    return 0
  }
  set size [expr {1 << $count}]
  set sim(mask) [expr {(1 << $size) - 1}]
  set sim(values) [dict create]
  set sim(memo) [dict create]
  set sim(exact) 1
  set index 0
  foreach variable $variables {
    set run [expr {1 << $index}]
    set pattern [expr {((1 << $run) - 1) << $run}]
    for {set length [expr {2 * $run}]} {$length < $size} {set length [expr {2 * $length}]} {
      set pattern [expr {$pattern | ($pattern << $length)}]
    }
    dict set sim(values) $variable $pattern
    incr index
  }
  return [expr {[revb_value $net_name exact] == [layout_value $net exact]}]
}

# Index layout nets by random value
set signatures {}
proc signature_index {} {
  upvar #0 signatures signatures random sim changed_modules changed_modules
  if {$signatures ne ""} {
    return $signatures
  }
  expr {srand(1)}
  set sim(mask) [expr {(1 << 256) - 1}]
  set sim(values) [dict create]
  set sim(memo) [dict create]
  set sim(exact) 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![dict exists $changed_modules [hierarchy [$inst getName]]]} {
      continue
    }
    set d [$inst findITerm D]
    if {$d ne "NULL" && [$d getNet] ne "NULL"} {
      layout_value [$d getNet] random
    }
  }
  set signatures [dict create]
  dict for {name value} $sim(memo) {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![is_variable $net]} {
      dict lappend signatures $value $net
    }
  }
  puts "eco: [dict size $sim(memo)] layout nets simulated for matching by function"
  return $signatures
}

set support_memo [dict create]

# Layout tie cells by kind
set ties [dict create]
proc tie_cells {cell_family} {
  upvar #0 ties ties
  if {[dict size $ties] == 0} {
    foreach inst [[ord::get_db_block] getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_tie* $master_name]} {
        dict lappend ties [family $master_name] $inst
      }
    }
  }
  return [expr {[dict exists $ties $cell_family] ? [dict get $ties $cell_family] : {}}]
}

# Map a revision B net, copying its driver where the layout has no equal net
set created {}
set reused_by_function 0
set reused_by_value 0
set reused_by_name 0
set reused_by_name_nets [dict create]
set wanted [dict create]
proc map_net {net_name} {
  upvar #0 net_map net_map revb_boundary revb_boundary revb_driver revb_driver \
    changed_modules changed_modules created created wanted wanted reused reused reused_by_name_nets reused_by_name_nets \
    reused_by_function reused_by_function reused_by_value reused_by_value reused_by_name reused_by_name db db \
    anchor anchor
  set block [ord::get_db_block]
  if {[dict exists $net_map $net_name]} {
    return [dict get $net_map $net_name]
  }
  if {[dict exists $revb_boundary $net_name]} {
    set net [edge_net $net_name]
    dict set net_map $net_name $net
    dict set reused $net_name $net
    return $net
  }
  if {![dict exists $revb_driver $net_name]} {
    utl::error FLW 64 "eco: $net_name is neither in the cones nor at their edge"
  }
  lassign [dict get $revb_driver $net_name] name master_name pins
  set master [$db findMaster $master_name]

  # Pass through buffers
  if {[string match sg13g2_buf_* $master_name]} {
    foreach {pin input} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
        set net [map_net $input]
        dict set net_map $net_name $net
        if {[dict exists $reused $input]} {
          dict set reused $net_name $net
        }
        return $net
      }
    }
  }

  # Take unchanged named nets
  if {![is_internal $net_name] && ![dict exists $changed_modules [hierarchy $name]]} {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [driver_iterm $net] ne "NULL"} {
      incr reused_by_name
      dict set net_map $net_name $net
      dict set reused $net_name $net
      dict set reused_by_name_nets [[root_net $net] getName] 1
      return $net
    }
  }

  # Match by structure
  set inputs {}
  set output_pin ""
  foreach {pin input} $pins {
    set io [[$master findMTerm $pin] getIoType]
    if {$io eq "INPUT"} {
      lappend inputs $pin [map_net $input]
    } elseif {$io eq "OUTPUT"} {
      set output_pin $pin
    }
  }
  set cell_family [family $master_name]
  if {[llength $inputs] > 0} {
    set roots {}
    foreach {pin net} $inputs {
      lappend roots $pin [root_net $net]
    }
    set signature [input_signature $cell_family $roots]
    foreach first [tree_nets [lindex $roots 1]] {
      foreach iterm [loads $first] {
        set candidate [$iterm getInst]
        if {[family [[$candidate getMaster] getName]] ne $cell_family} {
          continue
        }
        set candidate_roots {}
        foreach candidate_iterm [$candidate getITerms] {
          if {[$candidate_iterm isInputSignal] && [$candidate_iterm getNet] ne "NULL"} {
            lappend candidate_roots [[$candidate_iterm getMTerm] getName] [root_net [$candidate_iterm getNet]]
          }
        }
        set out [driver_iterm_of $candidate]
        if {$out ne "NULL" && [$out getNet] ne "NULL"
            && [input_signature $cell_family $candidate_roots] eq $signature} {
          incr reused_by_function
          dict set net_map $net_name [$out getNet]
          dict set reused $net_name [$out getNet]
          return [$out getNet]
        }
      }
    }
  }

  # Reuse the nearest tie cell
  if {[llength $inputs] == 0} {
    set choice NULL
    set best 0
    foreach tie [tie_cells $cell_family] {
      set out [[driver_iterm_of $tie] getNet]
      if {$out eq "NULL" || [llength [loads $out]] >= $::env(FDE_CLOCK_FANOUT) - 1} {
        continue
      }
      set gap [distance [inst_center $tie] $anchor]
      if {$choice eq "NULL" || $gap < $best} {
        set choice $out
        set best $gap
      }
    }
    if {$choice ne "NULL"} {
      incr reused_by_value
      dict set net_map $net_name $choice
      dict set reused $net_name $choice
      return $choice
    }
  }

  # Match by value
  if {[llength $inputs] > 0} {
    set index [signature_index]
    set value [revb_value $net_name random]
    if {[dict exists $index $value]} {
      foreach candidate [dict get $index $value] {
        if {[proven_equal $net_name $candidate]} {
          incr reused_by_value
          dict set net_map $net_name $candidate
          dict set reused $net_name $candidate
          return $candidate
        }
      }
    }
  }

  # Copy the cell. Its inputs are connected once it is placed.
  set inst [odb::dbInst_create $block $master [new_name $name]]
  set net [odb::dbNet_create $block [new_name $net_name]]
  [$inst findITerm $output_pin] connect $net
  lappend created $inst
  dict set wanted [$inst getName] $inputs
  dict set net_map $net_name $net
  return $net
}

# Find the change's anchor
set anchor_x 0
set anchor_y 0
set anchors 0
dict for {name inst} $register_insts {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lassign [inst_center $inst] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchors
  }
}
if {$anchors == 0} {
  utl::error FLW 65 "eco: no changed register of revision A to place the change by"
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
puts "eco: change placed about ([expr {[lindex $anchor 0] / $dbu}], [expr {[lindex $anchor 1] / $dbu}]) um"

# Map the registers' data inputs. A register of revision A keeps its reset.
set rewired {}
foreach register $revb_registers {
  lassign $register name master_name pins
  set inst [dict get $register_insts $name]
  set is_new [expr {[lsearch -exact $new_registers $inst] >= 0}]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::warn FLW 70 "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin of revision B's $master_name"
      continue
    }
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    if {!$is_new && $pin in {RESET_B SET_B}} {
      continue
    }
    set target [map_net $net_name]
    set current [$iterm getNet]
    if {$current ne "NULL" && [root_net $current] eq [root_net $target]} {
      continue
    }
    lappend rewired [list $iterm $target $net_name]
  }
}
puts "eco: [llength $created] cells copied, $reused_by_function nets matched by structure, $reused_by_value proved equal by value, $reused_by_name taken by name, [llength $rewired] register pins to connect"

# Map the copy again for area. Revision B's synthesis maps for delay, and
# its copy of the new compare takes about a quarter more cells. The copy
# stays where the new mapping is not smaller.
set patch_inputs [dict create]
set patch_outputs [dict create]
set patch_wires [dict create]
foreach inst $created {
  dict set patch_wires [[[driver_iterm_of $inst] getNet] getName] n[dict size $patch_wires]
}
foreach inst $created {
  foreach {pin net} [dict get $wanted [$inst getName]] {
    if {![dict exists $patch_wires [$net getName]] && ![dict exists $patch_inputs [$net getName]]} {
      dict set patch_inputs [$net getName] [list i[dict size $patch_inputs] $net]
    }
  }
}
foreach item $rewired {
  set target [lindex $item 1]
  if {[dict exists $patch_wires [$target getName]]} {
    dict set patch_outputs [$target getName] o[dict size $patch_outputs]
  }
}
set patch_file [file join $::env(RESULTS_DIR) 6_0_revb_patch.v]
set mapped_file [file join $::env(RESULTS_DIR) 6_0_revb_patch_mapped.v]
set out [open $patch_file w]
set ports [concat [lmap {name item} $patch_inputs {lindex $item 0}] [dict values $patch_outputs]]
puts $out "module revb_patch ([join $ports {, }]);"
dict for {name item} $patch_inputs {
  puts $out "  input [lindex $item 0];"
}
dict for {name port} $patch_outputs {
  puts $out "  output $port;"
  puts $out "  assign $port = [dict get $patch_wires $name];"
}
dict for {name wire} $patch_wires {
  puts $out "  wire $wire;"
}
set index 0
foreach inst $created {
  set pins {}
  foreach {pin net} [dict get $wanted [$inst getName]] {
    set name [$net getName]
    lappend pins ".$pin\([expr {[dict exists $patch_wires $name] ? [dict get $patch_wires $name] : [lindex [dict get $patch_inputs $name] 0]}]\)"
  }
  set output [driver_iterm_of $inst]
  lappend pins ".[[$output getMTerm] getName]\([dict get $patch_wires [[$output getNet] getName]]\)"
  puts $out "  [[$inst getMaster] getName] c[incr index] ([join $pins {, }]);"
}
puts $out "endmodule"
close $out

set liberty [lsearch -inline -glob $::env(LIB_FILES) *sg13g2_stdcell*]
set dont_use [join [lmap cell $::env(DONT_USE_CELLS) {string cat "-dont_use " $cell}]]
exec $::env(YOSYS_EXE) -q -p "read_liberty -ignore_miss_func $liberty; read_verilog $patch_file;
  hierarchy -top revb_patch; flatten; opt_clean; opt -full; abc -liberty $liberty $dont_use; opt_clean;
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean -purge;
  write_verilog -noattr -noexpr $mapped_file" 2>@1

# Read the mapped cells
set mapped_cells {}
set aliases {}
set cell {}
set in [open $mapped_file]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(sg13g2_\w+)\s+\S+\s*\($} $line -> master_name]} {
    set cell [list $master_name {}]
  } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((\S+?)\)} $line -> pin signal]} {
    lset cell 1 [concat [lindex $cell 1] [list $pin [string trimleft $signal \\]]]
  } elseif {$cell ne "" && [regexp {^\s*\);} $line]} {
    lappend mapped_cells $cell
    set cell {}
  } elseif {[regexp {^\s*assign\s+\\?(\S+)\s*=\s*\\?([A-Za-z_]\S*)\s*;} $line -> left right]} {
    lappend aliases $left $right
  } elseif {[regexp {^\s*assign\s} $line]} {
    utl::error FLW 71 "eco: the area mapping left an assignment that is not a wire: $line"
  }
}
close $in
puts "eco: the copied logic maps to [llength $mapped_cells] cells for area, against [llength $created] copied"

if {[llength $mapped_cells] < [llength $created]} {
  # Take out the copy
  set rewired [lmap item $rewired {list [lindex $item 0] [[lindex $item 1] getName] [lindex $item 2]}]
  foreach inst $created {
    set net [[driver_iterm_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Build the mapped cells
  set signal_nets [dict create]
  dict for {name item} $patch_inputs {
    dict set signal_nets [lindex $item 0] [lindex $item 1]
  }
  set created {}
  foreach cell $mapped_cells {
    lassign $cell master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master [new_name cell]]
    foreach {pin signal} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        set net [odb::dbNet_create $block [new_name net]]
        [$inst findITerm $pin] connect $net
        dict set signal_nets $signal $net
      }
    }
    lappend created $inst
  }
  while {[llength $aliases] > 0} {
    set left_over {}
    foreach {left right} $aliases {
      if {[dict exists $signal_nets $right]} {
        dict set signal_nets $left [dict get $signal_nets $right]
      } else {
        lappend left_over $left $right
      }
    }
    if {[llength $left_over] == [llength $aliases]} {
      utl::error FLW 72 "eco: the area mapping's outputs $left_over have no driver"
    }
    set aliases $left_over
  }
  set wanted [dict create]
  foreach inst $created cell $mapped_cells {
    lassign $cell master_name pins
    set inputs {}
    foreach {pin signal} $pins {
      if {[[[$inst getMaster] findMTerm $pin] getIoType] ne "OUTPUT"} {
        lappend inputs $pin [dict get $signal_nets $signal]
      }
    }
    dict set wanted [$inst getName] $inputs
  }
  set rewired [lmap item $rewired {
    lassign $item iterm name revb_name
    if {[dict exists $patch_outputs $name]} {
      list $iterm [dict get $signal_nets [dict get $patch_outputs $name]] $revb_name
    } else {
      list $iterm [$block findNet $name] $revb_name
    }
  }]
  puts "eco: [llength $created] cells from the area mapping take the copy's place"
}

# Hang the new registers on sequencer leaves. A leaf takes no more of them
# than the slots that the tree left it (FDE_CLOCK_FANOUT less FDE_LEAF_SINKS).
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match u_seq/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL" && [driver_iterm [$iterm getNet]] ne "NULL"} {
      dict set leaves [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set leaf_share [expr {$::env(FDE_CLOCK_FANOUT) - $::env(FDE_LEAF_SINKS)}]
set joined_leaf [dict create]
foreach inst $new_registers {
  set choice NULL
  set best 0
  dict for {name leaf} $leaves {
    if {[llength [loads $leaf]] >= $::env(FDE_CLOCK_FANOUT)
        || ([dict exists $joined_leaf $name] && [dict get $joined_leaf $name] >= $leaf_share)} {
      continue
    }
    set gap [distance [inst_center [[driver_iterm $leaf] getInst]] $anchor]
    if {$choice eq "NULL" || $gap < $best} {
      set choice $leaf
      set best $gap
    }
  }
  if {$choice eq "NULL"} {
    utl::error FLW 68 "eco: no sequencer clock leaf has a free slot for [$inst getName]"
  }
  set sum_x 0
  set sum_y 0
  set sinks [loads $choice]
  foreach sink $sinks {
    lassign [inst_center [$sink getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect $choice
  dict incr joined_leaf [$choice getName]
  puts "eco: [$inst getName] on clock leaf [$choice getName], now [llength [loads $choice]] sinks"
}

# Place the new logic
set consumers [dict create]
foreach inst $created {
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  foreach {pin net} [dict get $wanted [$inst getName]] {
    dict lappend consumers [$net getName] $inst
  }
}
foreach item $rewired {
  lassign $item iterm target
  dict lappend consumers [$target getName] [$iterm getInst]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $created {
    set points {}
    foreach {pin net} [dict get $wanted [$inst getName]] {
      set driver [driver_iterm $net]
      if {$driver ne "NULL"} {
        lappend points [inst_center [$driver getInst]]
      }
    }
    set out [[driver_iterm_of $inst] getNet]
    if {[dict exists $consumers [$out getName]]} {
      foreach load [dict get $consumers [$out getName]] {
        lappend points [inst_center $load]
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    }
  }
}

# Join a buffer tree at the nearest net with a free fanout slot. A port's
# own net keeps its port buffer as its only load.
proc attach {iterm net} {
  set place [inst_center [$iterm getInst]]
  set choice $net
  set best -1
  foreach candidate [tree_nets [root_net $net]] {
    set driver [driver_iterm $candidate]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [inst_center [$driver getInst]] $place]
    if {[llength [loads $candidate]] >= $::env(FDE_CLOCK_FANOUT)} {
      set gap [expr {$gap + (1 << 40)}]
    }
    if {$best < 0 || $gap < $best} {
      set choice $candidate
      set best $gap
    }
  }
  $iterm connect $choice
  return $choice
}

# Connect the new logic
set old_nets {}
set touched [dict create]
foreach inst $created {
  foreach {pin net} [dict get $wanted [$inst getName]] {
    dict set touched [[attach [$inst findITerm $pin] $net] getName] 1
  }
  dict set touched [[[driver_iterm_of $inst] getNet] getName] 1
}
foreach item $rewired {
  lassign $item iterm target
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
    dict set touched [$old getName] 1
  }
  dict set touched [[attach $iterm $target] getName] 1
}

# Stitch the new registers into a chain, after the sequencer flop nearest
# the anchor whose successor hangs straight on its output
set scan_previous NULL
set scan_next NULL
set best 0
foreach inst [$block getInsts] {
  if {![string match u_seq/* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    continue
  }
  foreach iterm [loads $q] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set gap [distance [inst_center $inst] $anchor]
      if {$scan_previous eq "NULL" || $gap < $best} {
        set scan_previous $inst
        set scan_next $iterm
        set best $gap
      }
    }
  }
}
if {$scan_previous eq "NULL"} {
  utl::error FLW 66 "eco: no sequencer scan flop with its successor on its output"
}
set previous_net [[$scan_previous findITerm Q] getNet]
set enable [[$scan_previous findITerm SCE] getNet]
foreach inst $new_registers {
  [$inst findITerm SCD] connect $previous_net
  dict set touched [[attach [$inst findITerm SCE] $enable] getName] 1
  dict set touched [$previous_net getName] 1
  set previous_net [[$inst findITerm Q] getNet]
}
if {[llength $new_registers] > 0} {
  dict set touched [[$scan_next getNet] getName] 1
  $scan_next disconnect
  $scan_next connect $previous_net
  dict set touched [$previous_net getName] 1
  puts "eco: chain [$scan_previous getName] -> [llength $new_registers] new registers -> [[$scan_next getInst] getName]"
}

# Sweep dead gates. Registers, macros and port buffers stay.
set removed {}
set work [lsort -unique $old_nets]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[is_buffer $inst] && [llength [[buffer_input_net $inst] getBTerms]] > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend work [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    if {[is_antenna [$iterm getInst]]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept: $removed"

# Split nets over the fanout limit. Revision B's buffers are not copied.
set buffer_master [$db findMaster sg13g2_buf_2]
set split 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set net_loads [loads $net]
  set count [llength $net_loads]
  if {$count <= $::env(FDE_CLOCK_FANOUT)} {
    continue
  }
  set groups 1
  while {$count - ($::env(FDE_CLOCK_FANOUT) - $groups) > $::env(FDE_CLOCK_FANOUT) * $groups} {
    incr groups
  }
  set keyed {}
  foreach iterm $net_loads {
    lappend keyed [list {*}[inst_center [$iterm getInst]] $iterm]
  }
  set moving [lrange [lsort -integer -index 0 $keyed] [expr {$::env(FDE_CLOCK_FANOUT) - $groups}] end]
  set size [expr {([llength $moving] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $moving [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master [new_name "[hierarchy $name]/split_buffer"]]
    set branch [odb::dbNet_create $block [new_name "[hierarchy $name]/split_net"]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    dict set touched [$branch getName] 1
    incr split
  }
}
puts "eco: $split buffers added on nets over the fanout limit"
global_connect

# Hold every cell of revision A in place
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Spread the new logic by wirelength, the new registers held at their leaves.
# The target density is high so that the placer only clears overlaps, since
# revision A's cells already fill the rows beyond it.
detailed_placement
foreach inst $new_registers {
  $inst setPlacementStatus LOCKED
}
global_placement -skip_initial_place -skip_io -density 0.95
detailed_placement
foreach inst $new_registers {
  $inst setPlacementStatus PLACED
}

# Size the new cells for setup on placement estimates, with every cell and
# net of revision A marked untouchable, so that the repair changes only the
# change. Revision A's routed nets are estimated too, which reads slower than
# sign-off's extraction.
set ::clock_tree_built 1
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_cells [$inst getName] $inst
  }
}
set untouchable {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouchable $inst
  }
}
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {($driver eq "NULL" || ![dict exists $new_cells [[$driver getInst] getName]]) && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouchable $net
  }
}
estimate_parasitics -placement
set repair_args [list -setup -setup_margin $::env(FDE_SETUP_MARGIN) -repair_tns 100 -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap]
repair_timing {*}$repair_args

# Put a buffer behind each new cell whose output still ramps slowly, mostly
# drivers of the wires between the tail unit and the sequencer, then size
# again. The repair itself cannot buffer here: it stops on the revision A
# loads that it may not touch (RSZ-3006).
set buffer_master [$db findMaster sg13g2_buf_8]
set buffered 0
dict for {name inst} $new_cells {
  set output [driver_iterm_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set pin [get_pins -quiet "$name/[[$output getMTerm] getName]"]
  if {$pin eq "" || [get_property $pin slew_max] < 1.0} {
    continue
  }
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $buffer_master [new_name "[hierarchy $name]/buffer"]]
  set branch [odb::dbNet_create $block [new_name "[hierarchy $name]/buffer_net"]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  dict set touched [$branch getName] 1
  incr buffered
}

# Put the new loads of a revision A net that now ramps slowly behind a
# buffer beside its driver, so that the net is as it was before the change
# (flow/config.mk repairs to 60% of the kit's 2.5 ns slew limit)
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [dict exists $new_cells [[$driver getInst] getName]]} {
    continue
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "" || [get_property $pin slew_max] < 1.5} {
    continue
  }
  set new_loads {}
  foreach iterm [loads $net] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master [new_name "[hierarchy $name]/buffer"]]
  set branch [odb::dbNet_create $block [new_name "[hierarchy $name]/buffer_net"]]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $net setDoNotTouch 1
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  dict set touched [$branch getName] 1
  dict set new_cells [$buffer getName] $buffer
  incr buffered
}
puts "eco: $buffered buffers put behind slow new cells and ahead of new loads on slow nets"
global_connect
estimate_parasitics -placement
repair_timing {*}$repair_args
detailed_placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells -quiet [dict keys $new_cells]]] \
  -format end -group_path_count 10
foreach object $untouchable {
  $object setDoNotTouch 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Prove the change equal to revision B. The miter sets revision B's cells
# against the layout's, cut at the root nets of registers, macros and ports
# and at the nets taken by name.
set cuts [dict create]
proc cut_name {net} {
  upvar #0 cuts cuts
  set name [$net getName]
  if {![dict exists $cuts $name]} {
    dict set cuts $name v[dict size $cuts]
  }
  return [dict get $cuts $name]
}

set miter_cells {}
set layout_signals [dict create]
proc layout_signal {net} {
  upvar #0 layout_signals signals miter_cells miter_cells reused_by_name_nets named
  set root [root_net $net]
  set name [$root getName]
  if {[dict exists $signals $name]} {
    return [dict get $signals $name]
  }
  if {[is_variable $root] || [dict exists $named $name]} {
    set signal [cut_name $root]
  } else {
    set signal b[dict size $signals]
    dict set signals $name $signal
    set inst [[driver_iterm $root] getInst]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins ".[[$iterm getMTerm] getName]([layout_signal [$iterm getNet]])"
      }
    }
    lappend pins ".[[[driver_iterm_of $inst] getMTerm] getName]($signal)"
    lappend miter_cells "[[$inst getMaster] getName] c[llength $miter_cells] ([join $pins {, }]);"
  }
  dict set signals $name $signal
  return $signal
}

set revb_signals [dict create]
proc revb_signal {net_name} {
  upvar #0 revb_signals signals miter_cells miter_cells revb_driver revb_driver \
    revb_boundary revb_boundary reused_by_name_nets named reused reused
  if {[dict exists $signals $net_name]} {
    return [dict get $signals $net_name]
  }
  if {[dict exists $revb_boundary $net_name]} {
    set signal [cut_name [root_net [edge_net $net_name]]]
  } elseif {[dict exists $reused $net_name] && [dict exists $named [[root_net [dict get $reused $net_name]] getName]]} {
    set signal [cut_name [root_net [dict get $reused $net_name]]]
  } else {
    lassign [dict get $revb_driver $net_name] name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set connections {}
    set input ""
    foreach {pin net} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
        set input [revb_signal $net]
        lappend connections ".$pin\($input\)"
      }
    }
    if {[string match sg13g2_buf_* $master_name]} {
      set signal $input
    } else {
      set signal a[dict size $signals]
      foreach {pin net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
          lappend connections ".$pin\($signal\)"
        }
      }
      lappend miter_cells "$master_name c[llength $miter_cells] ([join $connections {, }]);"
    }
  }
  dict set signals $net_name $signal
  return $signal
}

set pairs {}
foreach item $rewired {
  lassign $item iterm target revb_name
  lappend pairs [list [revb_signal $revb_name] [layout_signal [$iterm getNet]]]
}
set miter_file [file join $::env(RESULTS_DIR) 6_0_revb_miter.v]
set out [open $miter_file w]
puts $out "module revb_miter ([join [concat [dict values $cuts] differ] {, }]);"
foreach cut [dict values $cuts] {
  puts $out "  input $cut;"
}
puts $out "  output differ;"
foreach signal [lsort -unique [concat [dict values $revb_signals] [dict values $layout_signals]]] {
  if {![string match v* $signal]} {
    puts $out "  wire $signal;"
  }
}
foreach cell $miter_cells {
  puts $out "  $cell"
}
puts $out "  assign differ = [join [lmap pair $pairs {string cat "([lindex $pair 0] ^ [lindex $pair 1])"}] { | }];"
puts $out "endmodule"
close $out
if {[catch {exec $::env(YOSYS_EXE) -q -p "read_liberty -ignore_miss_func $liberty; read_verilog $miter_file;
    hierarchy -top revb_miter; flatten; opt_clean; sat -verify -prove differ 0" 2>@1} message]} {
  utl::error FLW 73 "eco: the changed registers' inputs differ from revision B's ($miter_file): $message"
}
puts "eco: [llength $pairs] register pins proved equal to revision B, over [dict size $cuts] inputs and [llength $miter_cells] cells"

check_placement

# Count added and moved cells
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
puts "eco: $added cells added, $moved cells moved, [llength $removed] removed"
if {$added > $::env(FDE_REVB_MAX_ADDED) || $moved > $::env(FDE_REVB_MAX_MOVED)} {
  utl::error FLW 69 "eco: over the bounds of $::env(FDE_REVB_MAX_ADDED) cells added and $::env(FDE_REVB_MAX_MOVED) moved"
}

# Take up touched wires. Every other net keeps its wires, which the router
# leaves alone in its first passes.
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: wires of $wires of [dict size $touched] touched nets taken up"

global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/6_revb_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/6_0_revb_routed.odb

# Repair the change's antennas. The repair's diodes on revision A's nets are
# taken out again, so that only the change adds cells.
proc eco_antenna_nets {} {
  upvar #0 touched touched
  set block [ord::get_db_block]
  set result {}
  suppress_message ANT 1
  suppress_message ANT 2
  foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend result $name
    }
  }
  unsuppress_message ANT 1
  unsuppress_message ANT 2
  return $result
}

set rounds 0
set antenna_nets [eco_antenna_nets]
puts "eco: [llength $antenna_nets] of the change's nets over the antenna ratio after detailed routing: $antenna_nets"
while {[llength $antenna_nets] > 0 && $rounds < $::env(FDE_ECO_ANTENNA_ROUNDS)} {
  incr rounds
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  set inserted [repair_antennas -iterations 1 -ratio_margin $::env(FDE_ECO_ANTENNA_MARGIN) -diode_only]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$inserted} {
    break
  }
  set kept 0
  set dropped 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![is_antenna $inst]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "eco: antenna round $rounds keeps $kept diodes on the change's nets and takes out $dropped on revision A's"
  global_connect
  check_placement
  detailed_route {*}$route_args
  set antenna_nets [eco_antenna_nets]
  puts "eco: [llength $antenna_nets] of the change's nets over the antenna ratio after antenna round $rounds"
}
set antennas [llength $antenna_nets]

# Count again with diodes
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done, $added cells added, $moved moved, [llength $removed] removed, $antennas of the change's nets over the antenna ratio"
