# Hand-off views

set corner $::env(FDE_VIEW_CORNER)
set final $::env(FDE_VIEW_FINAL)
set out $::env(FDE_VIEW_DIR)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set banks $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set bank_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Load one corner only, so that the model holds that corner's delays alone
read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
foreach bank {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $banks/${bank}_$bank_corner.lib
}
read_db $final.odb

# Read the sign-off extraction of this corner, which scales capacitance by
# corner where the flow's own extraction does not
set spef $::env(FDE_VIEW_SPEF_DIR)/$cell_corner.spef
if {![file exists $spef]} {
  utl::error FLW 30 "No parasitics $spef to write the views from"
}
read_spef $spef

# One mode a session: the timing models and the func SDC in func mode, and
# the shift SDC in a session of its own, which the slow corner's starts
set mode func
if {[info exists ::env(FDE_VIEW_MODE)]} {
  set mode $::env(FDE_VIEW_MODE)
}
set ::env(MODE) $mode

# Read the SDC with the tree built and extracted, as sign-off does, so that
# every port budget names the register nearest this corner's mean clock
# arrival as its -reference_pin. Read before the tree, the budgets would
# count from the clock pin and the top would lose the tree's insertion.
set ::clock_tree_built 1
read_sdc $::env(FDE_SDC)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "views: $mode budgets of $clock count from $pin"
}

# Annotate again, since the SDC's port loads came after the first reading
read_spef $spef

# Leave the source latency to the top, which balances its own tree
set_clock_latency -source 0 [all_clocks]
if {$mode ne "func"} {
  write_sdc -no_timestamp $out/medano_$mode.sdc
  puts "views: wrote medano_$mode.sdc"
  exit
}
write_timing_model -library_name medano_$corner $out/medano_$corner.lib
file copy -force $spef $out/medano_$corner.spef
puts "views: wrote medano_$corner.lib and medano_$corner.spef"

# Write the corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/medano.lef
  write_verilog $out/medano.v
  write_sdc -no_timestamp $out/medano_func.sdc
  puts "views: wrote medano.lef, medano.v and medano_func.sdc"
  set log $out/shift.log
  if {[catch {exec env FDE_VIEW_MODE=shift openroad -no_init -exit -threads 4 [info script] >& $log} error]} {
    utl::error FLW 31 "The shift mode SDC was not written (see $log): $error"
  }
  puts [exec grep {^views:} $log]
}
