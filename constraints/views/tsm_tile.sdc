# Match tile, the context of its timing views

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]

# Test controls, low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ocv.sdc

# Clock pin slew
# The top drives each tile's clock pin from a BUFx24 tap beside it, which
# gives 17 to 18 ps at SS, 13 to 14 ps at TT and 11 to 12.5 ps at FF on the
# routed top. A driving cell would put its own delay into every arc (about
# 25 ps), so the pin gets only the slew.
set clock_slew [dict get {slow 18 typical 13 fast 12} $::env(CORNERS)]
set_input_transition $clock_slew [get_ports clk]

# Data inputs
# write_timing_model replaces these delays with its own. abstract.tcl reads
# each pin's setup and hold margin as the slack against this zero delay.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
