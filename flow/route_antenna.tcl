# After detailed routing: antenna repair on the detailed routes
#
# The rows are filled before detailed routing, so the flow's own repair at
# this point has no room for its diodes (DPL-0036 in run 11). Here the fill
# is taken out, the diodes are placed and routed, and the rows are filled
# again. The routed database is written first, so that a failure here
# does not cost the detailed route.

write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

remove_fillers
set fde_antenna_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set fde_antenna_left [check_antennas]
puts "route: $fde_antenna_left nets over the antenna ratio after detailed routing"

# Repair in rounds, each routed before the next is judged. One round without
# a margin left 3 of 77 nets over the ratio in run 12 (up to 564 against
# 200); a second at a 20% margin cleared them with 12 diodes.
for {set round 1} {$round <= $::env(FDE_ANTENNA_ROUNDS) && $fde_antenna_left > 0} {incr round} {
  if {![repair_antennas -iterations 1 -ratio_margin $::env(FDE_ANTENNA_MARGIN)]} {
    break
  }
  global_connect
  check_placement
  detailed_route {*}$fde_antenna_args
  set fde_antenna_left [check_antennas]
  puts "route: $fde_antenna_left nets over the antenna ratio after repair round $round"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
