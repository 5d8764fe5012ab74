# Match tile, functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls, low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/ocv.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Pair bus from the distributor
set pair_inputs [get_ports {pr_data[*] pr_load pr_half}]
set_input_delay {*}$core -max 533.3 $pair_inputs
set_input_delay {*}$core -min 0 $pair_inputs
set_output_delay {*}$core -max 533.3 [get_ports pr_ready]
set_output_delay {*}$core -min 0 [get_ports pr_ready]

# Result bus to the collector
set result_outputs [get_ports {rs_data[*] rs_valid}]
set_output_delay {*}$core -max 533.3 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 533.3 [get_ports rs_ready]
set_input_delay {*}$core -min 0 [get_ports rs_ready]

# Gate value and synchronized reset from the top
set static_inputs [get_ports {cfg_gate[*] rst_n}]
set_input_delay {*}$core -max 533.3 $static_inputs
set_input_delay {*}$core -min 0 $static_inputs

# Scan chains, timed at the core clock in this mode too
set_input_delay {*}$core -max 222.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 222.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
