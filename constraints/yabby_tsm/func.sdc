# Yabby-TSM top level, functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls, low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/ocv.sdc

# SRAM views are typical only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Side-A and side-B segment streams
set segment_inputs [get_ports {sa_data[*] sa_valid sa_last sb_data[*] sb_valid sb_last}]
set_input_delay {*}$core -max 311.1 $segment_inputs
set_input_delay {*}$core -min 0 $segment_inputs
set_output_delay {*}$core -max 577.8 [get_ports {sa_ready sb_ready}]
set_output_delay {*}$core -min 0 [get_ports {sa_ready sb_ready}]

# Merged-track stream
set merged_outputs [get_ports {mt_data[*] mt_valid mt_last}]
set_output_delay {*}$core -max 444.4 $merged_outputs
set_output_delay {*}$core -min 0 $merged_outputs
set_input_delay {*}$core -max 444.4 [get_ports mt_ready]
set_input_delay {*}$core -min 0 [get_ports mt_ready]

# Register ring
set ring_inputs [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring -max 1800 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1800 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# Scan chains at their own clock in this mode too (0 to 15 on clk, 16 on ring_clk)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 222.2 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 222.2 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Scan input setup
# With scan_en held low no register samples a scan input, because each one
# reaches only scan flops' SI pins (in the top and through the tiles' scan
# inputs) and their SE pins follow scan_en. make check-scan-paths proves it
# on the netlists of both levels, and make signoff on the routed ones. Setup
# from the scan inputs counts in shift mode alone, where the chains shift at
# 10 ns. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Resets
# Both resets are asynchronous and enter two-flop synchronizers. The bound
# is one period of the clock that samples them, and hold has no meaning
# there.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossing
# Configuration crosses as held data with a four-phase request and
# acknowledge through two-flop synchronizers, so each bit may settle in any
# cycle. One core period bounds the held data and both handshake bits, which
# keeps the data ahead of the synchronized request. Hold between the clocks
# is meaningless.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
