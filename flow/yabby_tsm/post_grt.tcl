# Test-control trees
# The functional SDC holds scan_en and test_mode constant, so the flow's
# repair after global route leaves their trees alone; on the third pass
# their buffers and pins were among the 62 over the slew limit at SS in
# sign-off. They are repaired here with both freed, on global-route
# parasitics.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

# Hold, with more margin
# On the third pass sign-off found hold 6.9 ps short at FF and 9.5 ps at SS
# after the flow's repair here had aimed at 10 ps, since the routed clock
# and data wires differ from the global route's. This round aims at 15 ps.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -verbose
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_trees.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Port-stage group emptied for the stages after global route
# Nothing is legalized after global route, and the filler step's
# check_placement stops with a vector range error (550 >= 549) while the
# region's group has members.
leave_port_stage
