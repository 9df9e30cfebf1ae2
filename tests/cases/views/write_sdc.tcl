# Three-buffer tree: write its SDC with the budgets read before or after the tree

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set here [file dirname [info script]]
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $here/tree.v
link_design tree

# Read the SDC as the view script does, with the tree built or not
if {$::env(VIEW_SDC_ORDER) eq "after"} {
  set ::clock_tree_built 1
}
read_sdc $here/tree.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "view-sdc-test: wrote $::env(VIEW_SDC_OUT), budgets read $::env(VIEW_SDC_ORDER) the tree"
report_checks -path_delay min -from [get_ports d] -format end
