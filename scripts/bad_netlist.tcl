# Broken netlists for the checks' own tests
#
# Usage:
#   CHECK_DB=DB BAD_KIND=cut_chain|unreset_valid BAD_OUT=FILE.v openroad -no_init -exit scripts/bad_netlist.tcl
# cut_chain disconnects the scan input of a flop in the middle of chain 3.
# unreset_valid disconnects the reset of the register behind s_sym_valid, so
# that it stays unknown.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set kind $::env(BAD_KIND)

# Follow a net through buffers and delay cells to the one scan pin it reaches
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Find the driver of a net, back through buffers
proc source_inst {net} {
  for {set step 0} {$step < 20} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

switch $kind {
  cut_chain {
    # Walk 700 flops into chain 3 and cut its scan input
    set net [[$block findBTerm "scan_in\[3\]"] getNet]
    for {set step 0} {$step < 700} {incr step} {
      set flop [next_flop $net]
      set net [[$flop findITerm Q] getNet]
    }
    [$flop findITerm SCD] disconnect
    puts "bad_netlist: cut the scan input of [$flop getName], flop 700 of chain 3"
  }
  unreset_valid {
    set flop [source_inst [[$block findBTerm s_sym_valid] getNet]]
    if {$flop eq "" || [$flop findITerm RESET_B] eq "NULL"} {
      puts "bad_netlist: no register with a reset drives s_sym_valid"
      exit 1
    }
    [$flop findITerm RESET_B] disconnect
    puts "bad_netlist: disconnected the reset of [$flop getName], which drives s_sym_valid"
  }
  default {
    puts "bad_netlist: unknown kind $kind"
    exit 1
  }
}
write_verilog $::env(BAD_OUT)
puts "bad_netlist: wrote $::env(BAD_OUT)"
