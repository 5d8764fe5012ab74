# Routed slew, setup and hold repair after the threshold swaps

# The swaps change no wire, so their SPEF (6_0_eco) still holds
source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_1_fill "" 6_0_eco
set_thread_count $::env(NUM_CORES)

# Port budgets at the command's references
source flow/scripts/port_budgets.tcl
set budget_changes [shift_to_command_budgets slow fast]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Two picoseconds over the closure goals of hold 5 ps and setup 10 ps
set hold_margin 7.0
set setup_margin 12.0

report_worst_slack -max
report_worst_slack -min
set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
set worst [get_property $path slack]

set before [eco_cell_states]
remove_fillers
global_route -start_incremental

# Slew and setup
# Threshold swaps cannot mend the tile's shortest paths (a flop's QN straight
# into the next SI, with no buffer to swap) or long nets such as the scan
# enable (SE pins at 332 ps against 320 on one build) and rs_ready's fan-out
# to the result register (+6.6 ps of setup at SS on the same build). We
# upsize the slew drivers from the SPEF because the flow's slew repair reads
# wire load models on a routed database (a first version with it left the
# test enable's SE pins at 407 ps).
eco_upsize_slew_drivers 304.0
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold, with delay cells, only where still under the margin
if {$worst >= $hold_margin} {
  utl::info FLW 984 [format "Hold ECO: worst hold %.1f ps, at least %.1f, no hold repair" $worst $hold_margin]
} else {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  set_dont_use $delay_cells
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
restore_port_budgets $budget_changes

# Route the changed nets again
# A repair whose route keeps violations (FLW-0970) is dropped, and the
# swaps' database (6_1_fill.odb as loaded) stands. make tile-goals then
# reports the margins. Any other error stops the stage.
if {[catch {eco_route_changes $before [dict create] hold} message]} {
  if {![string match *FLW-0970* $message]} {
    error $message
  }
  utl::warn FLW 1019 "Routed repair dropped, since its route kept violations ($message); the swaps' database stands"
} else {
  eco_write
}
