# Setup repair after legal placement

# Keep the kit's barred cells out of the repair, which this step does not
# set by itself
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup on placement parasitics, the slow corner binding. The flow's
# detailed placement step reads the platform's layer values after the
# project's, so they are read again here.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -repair_tns $::env(FDE_PLACE_TNS_END_PERCENT) \
  -max_passes $::env(FDE_PLACE_REPAIR_PASSES) -verbose
puts "place: repair_timing took [expr {[clock seconds] - $start}] s"

# Legalize the resized and new cells
detailed_placement
optimize_mirroring
utl::info FLW 112 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
