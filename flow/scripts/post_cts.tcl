# Port budgets from the built tree
# The constraints are read again because at_mean_arrival finds a reference
# register only once the tree exists. The repair then sees the budgets as
# the sign-off command reads them at each corner.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source flow/scripts/port_budgets.tcl
set budget_changes [shift_to_command_budgets slow fast]

# Hold repair with delay cells
# The gated branches end up to 110 ps apart, so thousands of short paths
# miss hold. The platform bars the HB delay cells with the other narrow
# cells, and we release them here because one does the work of several
# buffers.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
restore_port_budgets $budget_changes
