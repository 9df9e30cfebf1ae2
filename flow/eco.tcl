# Timing and antenna ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_figures.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
load_design 6_0_eco.odb 6_0_eco.sdc

# Time the layout as sign-off does, with the tree built
set ::clock_tree_built 1
source $::env(FDE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Take the fill out and start the incremental global route ahead of the
# estimate, since a change to the database after it stops the repair with
# EST-0104
source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental

# Give the tree's cells and nets sign-off's names until routing is done.
# Sign-off takes out the escaped slashes that the tree builder puts in them,
# and its extraction can be read with that form only.
set block [ord::get_db_block]
set renamed {}
foreach kind {Inst Net} {
  foreach object [$block get${kind}s] {
    set name [$object getName]
    if {[regsub -all {\\/} $name / plain]} {
      lappend renamed $kind $plain $name
      $object rename $plain
    }
  }
}

# Estimate every net from placement, so that the repair estimates the nets
# that it changes (the routed database keeps no global route, RSZ-0074),
# then read sign-off's extraction of each corner over them. Don't extract
# here before routing: extraction rewrites every stored wire in wire order,
# and the detailed router misreads the rewritten wires (DRT-1010 in run 09,
# 2,144,255 violations in its first pass in run 10).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef [glob $::env(FDE_ECO_SPEF_DIR)/${corner}_*.spef]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
puts "eco: sign-off extraction read for [llength $::env(CORNERS)] corners, [expr {[llength $renamed] / 3}] names mapped"
fde_report_figures eco_start

# Record every cell's master and place, to find what the repair touches
set before [fde_eco_snapshot $block]

# Repair slew and capacitance, then setup, by sizing first to keep the change
# small, then hold at both corners
repair_design -slew_margin $::env(FDE_ECO_SLEW_MARGIN) -cap_margin $::env(FDE_ECO_CAP_MARGIN) -verbose

# Strengthen the gates ahead of bank inputs that repair_design leaves over
# their slew limit, at drive 4 or with a buf_8 where a gate has no drive 4,
# wherever the pin driver's input edge is slower than 0.4 ns
fde_bank_slew_repair $::env(REPORTS_DIR)/6_eco_bank_slew.rpt 4 sg13g2_buf_8 0.4

# Strengthen the drivers of the other nets still over a slew limit in
# sign-off's extraction, at drive 4 or with a buf_8 beside them
fde_net_slew_repair $::env(REPORTS_DIR)/6_eco_net_slew.rpt 4 sg13g2_buf_8

# Size the gates on every failing setup path
repair_timing -setup -repair_tns $::env(FDE_ECO_TNS_PERCENT) -max_passes $::env(FDE_ECO_SETUP_PASSES) \
  -setup_margin 0 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Let the endpoints still failing take buffers and cloned gates, to 30 ps
# past zero. Sizing alone left run 14's lane accumulators 0.088 ns short in
# sign-off's timing, 11 ps worse than the repair's own view.
repair_timing -setup -repair_tns 100 -max_passes $::env(FDE_ECO_SETUP_PASSES) \
  -setup_margin 0.03 -skip_last_gasp -skip_buffer_removal -verbose

# Mend hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
fde_report_figures eco_repair

# Legalise and route the change (flow/eco_route.tcl)
fde_eco_route_change $block $before

# Give the tree's cells and nets their own names back
foreach {kind plain name} $renamed {
  set object [$block find$kind $plain]
  if {$object ne "NULL"} {
    $object rename $name
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Report figures on the wires as now routed, once the database is written,
# since extraction rewrites the stored wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_eco.spef
fde_report_figures eco_end
