# Routed hold repair of the top after its closing ECO
#
# The closing ECO's clock changes (flow/yabby_tsm/eco_close.tcl) take
# loads off three leaves and move two leaf buffers to their loads, which
# makes those leaves' registers launch earlier. The closing ECO's own
# session cannot see by how much, since its changed clock nets have no
# wires there. On the build at 290bb6f the command then read hold misses of
# up to 13.5 ps at SS and 9.8 ps at FF on six scan inputs and two state
# registers that those registers feed. This stage reads the routed result
# with its extracted parasitics and repairs hold as make top-fix does.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_0_eco
set_thread_count $::env(NUM_CORES)
source flow/yabby_tsm/grt.tcl
source flow/scripts/port_budgets.tcl
set budget_changes [shift_to_command_budgets slow fast]

# Margins over the goals (setup 10 ps, hold 5 ps), as in make top-fix
set hold_margin 8.0
set setup_margin 13.0

report_worst_slack -max
report_worst_slack -min

set before [eco_cell_states]
set touched [dict create]
remove_fillers
global_route -start_incremental

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_dont_use $delay_cells

# Weaker drives where the repair gives up for want of setup room
# On the closing ECO's database the repair left the head pointer's input
# path from mt_ready at -0.8 ps of hold, with 15.5 ps of setup. Its INVx1
# also starts the top's worst setup path (to u_mt_stage/slot1_valid, 13.1 ps
# at SS on the run at 290bb6f), which INVxp67 in its place leaves at 8.5 ps
# while the head gains 3 ps of hold (scratch timing on that run's layout and
# parasitics); a buffer ahead of the head's pin would cost it about 12 ps of
# setup. Paths through a swapped cell keep 5 ps of setup.
source flow/yabby_tsm/weaker_drive.tcl
set swaps [weaker_drive_repair $hold_margin 12.0 5.0]
utl::info FLW 1055 "$swaps cells to a weaker drive"

# Hold left under the margin gets one SLVT buffer ahead of its pin where the
# setup slack keeps 12 ps over the setup goal, as in make top-fix
set inserted 0
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set hold [get_property $path slack]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < 22.0} {
    utl::info FLW 1050 [format "Hold %.1f ps at %s stays: setup %s ps leaves no room" $hold [get_full_name $pin] $setup]
    continue
  }
  set name [get_full_name $pin]
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name eco_trim_hold_$inserted \
    -net_name eco_trim_hold_${inserted}_net
  incr inserted
  set pin [get_pins $name]
  utl::info FLW 1051 [format "Hold %.1f ps at %s: a buffer ahead of it, now hold %.1f ps, setup %.1f ps" $hold \
    $name [get_property $pin slack_min] [get_property $pin slack_max]]
}
utl::info FLW 1052 "$inserted hold buffers ahead of endpoints"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

restore_port_budgets $budget_changes
eco_route_changes $before $touched trim
eco_write
