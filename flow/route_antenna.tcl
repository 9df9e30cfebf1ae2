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
set fde_antenna_before [check_antennas]
puts "route: $fde_antenna_before nets over the antenna ratio after detailed routing"
if {$fde_antenna_before > 0 && [repair_antennas -iterations 1]} {
  global_connect
  check_placement
  detailed_route {*}$fde_antenna_args
}
puts "route: [check_antennas] nets over the antenna ratio after the repair"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
