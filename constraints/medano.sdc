# Medano-FDE timing constraints

# Sign-off names the mode (func or shift). The flow runs with none and leaves
# scan_en and test_mode free, so that shift paths are timed and repaired too.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "medano.sdc: unknown mode $mode"
}

#-----------------------------------------------------------------------------
# Clocks
#-----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period 40.0
  set link_period 40.0
} else {
  set clk_period 10.0
  set link_period 16.534
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# North link clock, asynchronous to clk
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_clk]
set_clock_uncertainty -hold 0.5 [get_clocks link_clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

#-----------------------------------------------------------------------------
# Test controls
#-----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Hold scan shift off, so that the SRAMs and clock gates run as in use
  set_case_analysis 0 [get_ports scan_en]
  # Keep the reset synchronizers in the reset paths
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift the chains, with the SRAMs deselected and the clock gates open
  set_case_analysis 1 [get_ports scan_en]
  # Drive the resets straight from the ports past their synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

#-----------------------------------------------------------------------------
# Port drive and load
#-----------------------------------------------------------------------------

# Leave the inputs undriven for the hand-off timing views, since a timing
# model counts the driving cell into every arc and the top adds its own
if {![info exists ::env(FDE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

#-----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
#-----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set link_outside [at_mean_arrival link_clk]

# North links on link_clk
set north_inputs [get_ports {n_smp_valid n_smp_data[*] n_smp_type[*] n_chn_valid n_chn_data[*] n_chn_type[*]}]
set north_outputs [get_ports {n_smp_ready n_chn_ready}]
set_input_delay {*}$link_outside -max 6.6 $north_inputs
set_input_delay {*}$link_outside -min 0.0 $north_inputs
set_output_delay {*}$link_outside -max 6.6 $north_outputs
set_output_delay {*}$link_outside -min 0.0 $north_outputs

# South link on clk
set south_inputs [get_ports s_sym_ready]
set south_outputs [get_ports {s_sym_valid s_sym_data[*] s_sym_status}]
set_input_delay {*}$core_outside -max 4.0 $south_inputs
set_input_delay {*}$core_outside -min 0.0 $south_inputs
set_output_delay {*}$core_outside -max 4.0 $south_outputs
set_output_delay {*}$core_outside -min 0.0 $south_outputs

# Scan chains 0 to 6 on clk, a quarter period each way
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $clk_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $clk_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# Scan chain 7 on link_clk
set link_scan_in [get_ports {scan_in[7]}]
set link_scan_out [get_ports {scan_out[7]}]
set_input_delay {*}$link_outside -max [expr {0.25 * $link_period}] $link_scan_in
set_input_delay {*}$link_outside -min 0.0 $link_scan_in
set_output_delay {*}$link_outside -max [expr {0.25 * $link_period}] $link_scan_out
set_output_delay {*}$link_outside -min 0.0 $link_scan_out

#-----------------------------------------------------------------------------
# Resets and static test controls
#-----------------------------------------------------------------------------

set resets [get_ports {rst_n link_rst_n}]
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$link_outside 0.0 [get_ports link_rst_n]

# Bound both resets to one clk period. They assert asynchronously and are
# released through two-flop synchronizers, or by the tester in test mode.
set_max_delay 10.0 -ignore_clock_latency -from $resets
# Drop their hold and removal checks, for the same reason
set_false_path -hold -from $resets

if {$mode eq "flow"} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside 0.0 $test_controls
  # Bound the free test controls like the resets in the flow, where they
  # change only between scan shift and capture, with the clocks stopped
  set_max_delay 10.0 -ignore_clock_latency -from $test_controls
  # Drop their hold checks, for the same reason
  set_false_path -hold -from $test_controls
}

#-----------------------------------------------------------------------------
# Clock-domain crossings
#-----------------------------------------------------------------------------

set write_pointers [get_cells {u_smp_rx/u_fifo/wr_gray[* u_chn_rx/u_fifo/wr_gray[*}]
set read_pointers [get_cells {u_smp_rx/u_fifo/rd_gray[* u_chn_rx/u_fifo/rd_gray[*}]
set fifo_words [get_cells {u_smp_rx/u_fifo/words[* u_chn_rx/u_fifo/words[*}]
set core_state [get_cells {u_smp_rx/u_core_sync/meta* u_chn_rx/u_core_sync/meta*}]
set link_state [get_cells {u_smp_rx/u_link_sync/meta* u_chn_rx/u_link_sync/meta*}]

# Bound the Gray-coded write pointers into clk to one clk period. Each bit
# enters a two-flop synchronizer, and one bit changes a step.
set_max_delay 10.0 -ignore_clock_latency -from $write_pointers -to [get_clocks clk]
# Drop their hold checks into clk, since the synchronizer samples at any phase
set_false_path -hold -from $write_pointers -to [get_clocks clk]

# Bound the Gray-coded read pointers into link_clk alike
set_max_delay 10.0 -ignore_clock_latency -from $read_pointers -to [get_clocks link_clk]
# Drop their hold checks into link_clk alike
set_false_path -hold -from $read_pointers -to [get_clocks link_clk]

# Bound the FIFO words into clk to one clk period. A word is read only once
# the synchronized write pointer shows it, two clk edges or more after it was
# written, and it holds until the read pointer has passed.
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
# Drop their hold checks into clk, for the same reason
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# Bound the synchronized core reset into the link receivers' synchronizers
# on link_clk to one clk period. It only tells the link side that the core
# is up, and a cycle's doubt is absorbed by the two flops.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to $core_state
# Drop its hold check, as for every synchronizer input
set_false_path -hold -from [get_clocks clk] -to $core_state

# Bound the synchronized link reset into the synchronizers on clk alike
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to $link_state
# Drop its hold check alike
set_false_path -hold -from [get_clocks link_clk] -to $link_state
