# Scan netlist and chain table from a database
#
# Usage:
#   CHECK_DB=build/medano/results/ihp-sg13g2/medano/base/6_final.odb CHECK_OUT=DIR \
#     openroad -no_init -exit scripts/scan_netlist.tcl
# Writes DIR/netlist.v and DIR/chains.txt, which gives each chain's length as
# stitched in the database and the scan flops on each clock. Exits 1 if a
# chain can't be traced.

set out $::env(CHECK_OUT)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "scan_netlist: database $::env(CHECK_DB)"

# Write the netlist without the physical-only cells
set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[string match sg13g2_*fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] \
      || [string match sg13g2_antenna* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "scan_netlist: wrote $out/netlist.v"

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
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
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Count the scan flops on each clock
array set domain {clk 0 link_clk 0 none 0}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr domain([clock_port $inst])
    incr scan_flops
  }
}
puts "scan_netlist: $scan_flops scan flops, $domain(clk) on clk, $domain(link_clk) on link_clk, $domain(none) on neither"

# Follow a net through buffers and delay cells to the scan data pins and ports
proc next_stage {net} {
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
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set table [open $out/chains.txt w]
puts $table "# chain length clock end"
puts $table "scan_flops clk $domain(clk) link_clk $domain(link_clk) none $domain(none)"
set broken 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set end none
  set clocks {}
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set stages [next_stage $net]
    set flops [lmap stage $stages {expr {[lindex $stage 0] eq "flop" ? [lindex $stage 1] : [continue]}}]
    set ports [lmap stage $stages {expr {[lindex $stage 0] eq "port" ? [lindex $stage 1] : [continue]}}]

    # A flop's output may also serve a function port, so follow the one scan pin
    if {[llength $flops] != 1} {
      set end [expr {[llength $flops] ? "[llength $flops] scan pins" : [join $ports ,]}]
      break
    }
    set item [lindex $flops 0]
    incr length
    lappend clocks [clock_port $item]
    set net [[$item findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  puts "scan_netlist: chain $chain runs through $length flops on $clocks to $end"
  puts $table "chain $chain $length [join $clocks ,] $end"
  if {$end ne "scan_out\[$chain\]" || [llength $clocks] != 1} {
    incr broken
  }
}
close $table
if {$broken} {
  puts "scan_netlist: $broken chains could not be traced from scan_in to scan_out"
  exit 1
}
puts "scan_netlist: wrote $out/chains.txt"
