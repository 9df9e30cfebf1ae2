# Three-buffer tree: port budgets from the mean clock arrival

create_clock -name clk -period 10 [get_ports clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [get_ports d]
set_input_delay {*}$outside -min 0.0 [get_ports d]
set_output_delay {*}$outside -max 4.0 [get_ports q]
set_output_delay {*}$outside -min 0.0 [get_ports q]
