# Clock skew and insertion delay
#
# Usage:
#   CHECK_DB=build/medano/results/ihp-sg13g2/medano/base/6_final.odb \
#     CHECK_SKEW_NS=0.3 CHECK_INSERTION_NS=2.0 openroad -no_init -exit scripts/check_clock_tree.tcl
# Reads the SDC beside the database (same name, .sdc) and its SPEF if there is
# one, else estimates wires from placement. CHECK_CORNER (slow, typ or fast,
# default slow) picks the Liberty views, and CHECK_SPEF names another
# extraction, such as sign-off's of that corner; a corner other than slow
# needs one. For each clock it takes the late rising arrival at every flop's
# clock pin with propagated clocks, and checks the spread against
# CHECK_SKEW_NS and the mean against CHECK_INSERTION_NS.
# Macro clock pins are reported apart, since they are given a planned lead.
# Exits 1 if a rule fails or a file is missing.

set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "clock_tree: pass  $text"
  } else {
    puts "clock_tree: FAIL  $text"
    incr failures
  }
}

set db_path $::env(CHECK_DB)
set skew_limit $::env(CHECK_SKEW_NS)
set insertion_limit $::env(CHECK_INSERTION_NS)
set sdc_path "[file rootname $db_path].sdc"
set spef_path "[file rootname $db_path].spef"
set corner slow
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
  set corner $::env(CHECK_CORNER)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set bank_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  puts "clock_tree: FAIL  unknown corner $corner (slow, typ or fast)"
  exit 1
}
set own_spef [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$own_spef} {
  set spef_path $::env(CHECK_SPEF)
} elseif {$corner ne "slow"} {
  puts "clock_tree: FAIL  the $corner corner needs its own extraction in CHECK_SPEF"
  exit 1
}
set required [list $db_path $sdc_path]
if {$own_spef} {
  lappend required $spef_path
}
foreach path $required {
  if {![file exists $path]} {
    puts "clock_tree: FAIL  no file $path"
    exit 1
  }
}

# Load one corner only, as the views do, since with several corners loaded
# a corner takes another corner's delays
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $bank_corners $corner].lib
}
read_db $db_path
puts "clock_tree: corner $corner"

read_sdc $sdc_path
puts "clock_tree: database $db_path, constraints $sdc_path"

# Wires from the extraction if there is one
if {[file exists $spef_path]} {
  read_spef $spef_path
  puts "clock_tree: parasitics from $spef_path"
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# Count the buffers on the clock nets, to tell a built tree
set block [ord::get_db_block]
set clock_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
      break
    }
  }
}
puts "clock_tree: info  $clock_cells cells drive clock nets"

foreach clock {clk link_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      check 0 "$clock reaches [get_full_name $pin] with a timed arrival ($arrival)"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $arrival [get_full_name $pin]]
    } else {
      lappend flops [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $flops] == 0} {
    check 0 "$clock reaches some flops"
    continue
  }

  # Spread and mean of the flops' arrivals
  set sorted [lsort -real -index 0 $flops]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set sum 0.0
  foreach item $flops {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $flops]}]
  set skew [expr {$latest - $earliest}]
  puts "clock_tree: info  $clock earliest [format %.3f $earliest] ns at $earliest_pin"
  puts "clock_tree: info  $clock latest [format %.3f $latest] ns at $latest_pin"
  check [expr {$skew <= $skew_limit}] \
    "$clock skew [format %.3f $skew] ns over [llength $flops] flops at the $corner corner is at most $skew_limit ns"
  check [expr {$mean <= $insertion_limit}] \
    "$clock mean insertion [format %.3f $mean] ns at the $corner corner is at most $insertion_limit ns"

  # Macros against the flops' mean
  if {[llength $macros]} {
    set sorted [lsort -real -index 0 $macros]
    puts "clock_tree: info  $clock reaches [llength $macros] macro clock pins from [format %.3f [lindex $sorted 0 0]] to [format %.3f [lindex $sorted end 0]] ns, [format %.3f [expr {$mean - [lindex $sorted end 0]}]] to [format %.3f [expr {$mean - [lindex $sorted 0 0]}]] ns ahead of the flops' mean"
  }
}

if {$failures} {
  puts "clock_tree: $failures failed"
  exit 1
}
puts "clock_tree: all passed"
