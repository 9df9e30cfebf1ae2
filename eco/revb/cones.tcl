# Revision B fan-in cones

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read revision B's synthesized netlist, flattened as the layout was
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(FDE_REVB_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
puts "cones: revision B netlist read, [llength [$block getInsts]] cells"

# Compare names without the escapes that the database puts before brackets
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Read the changed registers, one name or pattern a line. A name is an
# instance or its output net, in either hierarchy separator, and a name
# without a bit index stands for every bit. Only * is a wildcard, so
# brackets are escaped for string match.
set patterns {}
set list_file [open $::env(FDE_REVB_REGISTERS)]
foreach line [split [read $list_file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend patterns [string map {. / [ \\[ ] \\] ? \\?} [plain_name [lindex $line 0]]]
  }
}
close $list_file
puts "cones: [llength $patterns] entries in $::env(FDE_REVB_REGISTERS)"

# Find the registers that the list names
set registers {}
set matched [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set keys {}
  set name [plain_name [$inst getName]]
  lappend keys $name [regsub {\$.*$} $name {}]
  set q [output_net $inst]
  if {$q ne "NULL"} {
    lappend keys [plain_name [$q getName]]
  }
  foreach key $keys {
    lappend keys [regsub {\[[0-9]+\]$} $key {}]
  }
  foreach pattern $patterns {
    foreach key $keys {
      if {[string match $pattern $key]} {
        dict set matched $pattern 1
        lappend registers $inst
        break
      }
    }
    if {[lindex $registers end] eq $inst} {
      break
    }
  }
}
foreach pattern $patterns {
  if {![dict exists $matched $pattern]} {
    utl::error FLW 60 "cones: no register of the revision B netlist matches $pattern"
  }
}
puts "cones: [llength $registers] changed registers"

# Walk each register's inputs back through combinational cells, up to
# registers, macros and ports. Cells are listed inputs first.
set cells {}
set boundary [dict create]
set seen [dict create]
proc walk {net} {
  upvar #0 cells cells boundary boundary seen seen
  set name [$net getName]
  if {[dict exists $seen $name]} {
    return
  }
  dict set seen $name 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set boundary $name [list port [$bterm getName] {}]
      return
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    dict set boundary $name [list undriven {} {}]
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set boundary $name [list register [$inst getName] [[$driver getMTerm] getName]]
    return
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      walk $pin_net
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
  }
  lappend cells [list [$inst getName] [$master getName] $pins]
}

set roots {}
foreach inst $registers {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$net getName]
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      walk $net
    }
  }
  lappend roots [list [$inst getName] [[$inst getMaster] getName] $pins]
}
puts "cones: [llength $cells] combinational cells in the cones, [dict size $boundary] nets at their edge"

# Write the cones for the layout session
set out [open $::env(FDE_REVB_CONES) w]
puts $out [list set revb_registers $roots]
puts $out [list set revb_cells $cells]
puts $out [list set revb_boundary $boundary]
close $out
puts "cones: written to $::env(FDE_REVB_CONES)"
