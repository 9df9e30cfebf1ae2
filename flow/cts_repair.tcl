# Repair after the clock tree

source [file join [file dirname [info script]] route_figures.tcl]
source [file join [file dirname [info script]] cts_leaves.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]

# Split tree nets over the fanout limit, and move registers off the tree's
# inner nets and off leaves that are far or full
fde_split_wide_clock_nets $::env(FDE_CLOCK_FANOUT)
fde_reattach_trunk_registers

# Balance the branches below the trunk, put the bank clocks back on the
# tree ahead of the balanced registers, and balance again for the banks'
# load on the spines
fde_balance_branches
fde_reconnect_macro_clocks
fde_balance_branches

# Read the constraints again with the tree built, so that port budgets count
# from the clock arrival. The flow mode leaves scan_en and test_mode free, so
# that shift paths get hold repair as well.
set ::clock_tree_built 1
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
fde_report_macro_leads
fde_report_figures cts_tree

# Repair setup on every failing endpoint, with a margin for what routing adds
repair_timing -setup -repair_tns $::env(FDE_SETUP_TNS_PERCENT) -max_passes $::env(FDE_SETUP_PASSES) \
  -setup_margin $::env(FDE_SETUP_MARGIN) -verbose
fde_report_figures cts_setup

# Repair hold at both corners, despite the setup misses
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose

detailed_placement
check_placement
estimate_parasitics -placement
fde_report_macro_leads
fde_report_figures cts_hold
