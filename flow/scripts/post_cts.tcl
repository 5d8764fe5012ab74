# Port budgets count from the built tree: read the constraints again, now
# that at_mean_arrival finds a reference register, then repair.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
