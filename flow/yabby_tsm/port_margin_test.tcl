# Bad-input trial of the port budget restore check

# On a copy of a clock-tree database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/yabby_tsm/port_margin.tcl
set changes [tighten_port_budgets 50 15]
# One budget put back 1 ps off, so the restore must stop with FLW-0991
set bad [lreplace $changes 0 0 [lreplace [lindex $changes 0] 3 3 [expr {[lindex $changes 0 3] + 1.0}]]]
restore_port_budgets $bad
