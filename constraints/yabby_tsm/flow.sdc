# Yabby-TSM top level, flow constraints: functional timing with the test controls free

source constraints/yabby_tsm/func.sdc

# The flow leaves scan_en and test_mode free, so that repair builds a buffer
# tree for each and shift paths get hold repair. Sign-off holds them in each
# mode and times them against the shift clock, so here they get the whole
# period from the registers' mean arrival.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
