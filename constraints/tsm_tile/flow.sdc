# Match tile, flow constraints

source constraints/tsm_tile/func.sdc

# Test controls left free
# Shift paths then get hold repair at the core clock as well. Sign-off holds
# the controls constant in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core -max 222.2 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
