# Bad-input trial of port_margin.tcl's restore check, in the flow's run
# environment on a copy of a clock-tree database (as leaf_split_trial.tcl):
# one merged output's budget is put back 1 ps off what it was, and the
# restore must stop with FLW-0991.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/yabby_tsm/port_margin.tcl
set changes [tighten_port_budgets 50 15]
# Bad input: one budget put back 1 ps off what it was
set bad [lreplace $changes 0 0 [lreplace [lindex $changes 0] 3 3 [expr {[lindex $changes 0 3] + 1.0}]]]
restore_port_budgets $bad
