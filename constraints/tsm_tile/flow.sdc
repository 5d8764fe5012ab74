# Match tile, flow constraints: functional timing with the test controls free

source constraints/tsm_tile/func.sdc

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair at the core clock as well; sign-off holds them in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core -max 222.2 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
