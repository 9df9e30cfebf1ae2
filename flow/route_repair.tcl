# Repair on global-route parasitics, before detailed routing
#
# The tree's repair sees placement estimates. Against the extracted layout of
# run 10 they left 22 hold misses at the fast corner (to -0.12 ns on link_clk
# shift paths) and 65 slew and capacitance misses on long nets. Here the
# routes are known, so the repair is judged on them: design rules, setup,
# then hold. The nets that the repair changes are routed again incrementally.

source [file join [file dirname [info script]] route_figures.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
fde_report_figures grt_start

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(FDE_GRT_CAP_MARGIN) -verbose
repair_timing -setup -repair_tns $::env(FDE_GRT_TNS_PERCENT) -max_passes $::env(FDE_GRT_SETUP_PASSES) \
  -setup_margin 0 -verbose
fde_report_figures grt_setup
repair_timing -hold -hold_margin $::env(FDE_GRT_HOLD_MARGIN) -verbose
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -verbose

estimate_parasitics -global_routing
fde_report_figures grt_repair
