# Shift-mode hold endpoints of the routed top, for the ECO (eco.tcl)
#
# The flow times functional mode only, where the resets reach their
# synchronizers' first stage asynchronously. In shift mode the tester drives
# them as data, and on the second pass u_core_rst_sync/stage1 missed hold
# there by 33.6 ps at FF in sign-off's run. This session reads the shift
# constraints (6_0_shift.sdc, a copy of constraints/yabby_tsm/shift.sdc) on
# 6_0_eco.odb with its parasitics at both corners and writes each endpoint
# within the hold margin, with its slack in ps, to 6_0_shift_hold.txt.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_shift.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

set hold_margin 10.0
set out [open $::env(RESULTS_DIR)/6_0_shift_hold.txt w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  puts $out [format "%s %.2f" $pin $slack]
  incr count
}
close $out
utl::info FLW 991 "Shift mode: $count hold endpoints within $hold_margin ps"
report_worst_slack -min
