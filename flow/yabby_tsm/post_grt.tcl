# Test-control trees
# The functional SDC holds scan_en and test_mode constant, so the flow's
# repair after global route leaves their trees alone (on the third pass
# their buffers and pins were among the 62 over the slew limit at SS in
# sign-off). They are repaired here with both freed. The margin is 30%
# under the Liberty limit instead of the flow's 15%, because on the fourth
# pass sign-off's slow corner (maximum-RC extraction) still found 31 pins
# over 320 ps, up to 375 ps, in u_collect and u_distrib.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 30 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

# Merged-track ports with margin
# This replaces the fourth pass's hold round to a 15 ps margin everywhere,
# which found 826 endpoints under it and added 3 buffers in 15 minutes
# (RSZ-0064).
source flow/yabby_tsm/port_margin.tcl
repair_port_margins 50 15
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_trees.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Port-stage group emptied for the stages after global route
# Nothing is legalized after global route, and the filler step's
# check_placement stops with a vector range error (550 >= 549) while the
# region's group has members.
leave_port_stage
