# Post-route hold round of the timing ECO
#
# The ECO repairs hold with repair_timing, whose own parasitic estimates of
# the nets replace the extraction that the script reads before it: run 18's
# repair saw every hold path at +0.05 ns, while the flow's extraction of the
# routed change read -0.018 ns and sign-off -0.0067 ns at the fast corner,
# on the link FIFO's capture paths. The same repair on the routed change
# again saw +0.059 ns and changed nothing. This round therefore times the
# layout on the ECO's own extraction of the routed change (6_1_eco.spef)
# and puts a delay cell ahead of each endpoint whose hold slack is below
# FDE_ECO_ROUTED_HOLD_FLOOR, where the endpoint has at least
# FDE_ECO_HOLD_SETUP_ROOM of setup slack for the cell's delay. It works on
# a database read afresh from 6_1_fill.odb, since the ECO's extraction has
# rewritten the wires of its own session (see flow/eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_figures.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
load_design 6_1_fill.odb 6_0_eco.sdc

set ::clock_tree_built 1
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(RESULTS_DIR)/6_1_eco.spef
if {![file exists $spef]} {
  utl::error FLW 80 "eco: no extraction $spef of the routed change"
}
read_spef $spef
fde_report_figures eco_hold_start
# The timer's slacks are in seconds, the floor in ns
set worst [sta::worst_slack_cmd min]
set floor $::env(FDE_ECO_ROUTED_HOLD_FLOOR)
if {$worst >= $floor * 1e-9} {
  puts "eco: hold WNS [sta::format_time $worst 3] ns after the route is at least $floor ns; no hold round"
  exit
}
puts "eco: hold WNS [sta::format_time $worst 3] ns after the route is under $floor ns; hold round"

source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set before [fde_eco_snapshot $block]
set cell $::env(FDE_ECO_HOLD_CELL)
set room $::env(FDE_ECO_HOLD_SETUP_ROOM)
set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $floor -sort_by_slack]
if {[llength $ends] > $::env(FDE_ECO_HOLD_MAX_CELLS)} {
  utl::error FLW 81 "eco: [llength $ends] hold endpoints under $floor ns, over the round's bound of $::env(FDE_ECO_HOLD_MAX_CELLS)"
}
# Take every endpoint's name and hold slack before anything else, since a
# timing update or a change to the netlist frees the timer's path ends
set holds [dict create]
foreach end $ends {
  set name [get_full_name [[$end path] pin]]
  if {![dict exists $holds $name]} {
    dict set holds $name [sta::format_time [$end slack] 3]
  }
}
# The setup slack property is in ns
set endpoints [dict create]
dict for {name hold} $holds {
  dict set endpoints $name [list $hold [get_property [get_pins $name] slack_max]]
}
dict for {name slacks} $endpoints {
  lassign $slacks hold setup
  if {$setup < $room} {
    utl::error FLW 82 "eco: $name misses hold by $hold ns but has only [format %.3f $setup] ns of setup slack"
  }
}
set index 0
dict for {name slacks} $endpoints {
  lassign $slacks hold setup
  insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts "eco: $cell eco_hold_$index ahead of $name, hold $hold ns, setup [format %.3f $setup] ns"
  incr index
}
puts "eco: $index delay cells inserted"

fde_eco_route_change $block $before

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_eco.spef
fde_report_figures eco_hold_end
