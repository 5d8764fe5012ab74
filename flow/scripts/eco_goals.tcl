# Closure goals of a routed level, one corner and one mode a session

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
source flow/scripts/port_budgets.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 1000 "ECO goals: CORNERS must name one corner, not '$corner'"
}
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 1001 "ECO goals: ECO_MODE must be func or shift, not '$mode'"
}

# Guard band over the command's limits for the noise of a rebuild
# ECO_GOALS_CORRUPT=setup asks for 1 ns more setup slack, a bad input on
# which the check must fail.
set setup_goal 10.0
set hold_goal 5.0
set skew_goal 40.0
if {[info exists ::env(ECO_GOALS_CORRUPT)] && $::env(ECO_GOALS_CORRUPT) ne ""} {
  if {$::env(ECO_GOALS_CORRUPT) ne "setup"} {
    utl::error FLW 1002 "ECO goals: ECO_GOALS_CORRUPT must be setup"
  }
  set setup_goal 1000.0
}

# A one-corner session already puts the budgets at the command's
# references, unless the database carries older ones.
eco_load_routed 6_final constraints/$::env(DESIGN_NAME)/$mode.sdc
shift_to_command_budgets $corner $corner

set failures 0
proc goal {met message} {
  if {$met} {
    utl::info FLW 1003 "ECO goal met: $message"
  } else {
    utl::warn FLW 1004 "ECO goal missed: $message"
    incr ::failures
  }
}

# Setup and hold
# Shift mode times its chains at 10 ns, so only its hold counts.
foreach {side goal_ps kind} [list max $setup_goal setup min $hold_goal hold] {
  if {$mode eq "shift" && $side eq "max"} {
    continue
  }
  # Worst path over all groups
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 1005 "ECO goals: no $kind path at $corner in $mode"
  }
  set slack [get_property $path slack]
  goal [expr {$slack >= $goal_ps}] [format "%s %.1f ps at %s in %s, at least %.1f, at %s from %s" $kind $slack \
    $corner $mode $goal_ps [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# Port skew
# Port registers are the registers on any port's paths, scan and reset
# ports included, each against its own clock's mean arrival.
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set port_pins [dict create]
foreach cell [concat [get_fanout -from $ports -endpoints_only -only_cells] [get_fanin -to $ports -startpoints_only -only_cells]] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    dict set port_pins [get_full_name $pin] 1
  }
}
# Functional mode only, since shift mode's bound is 5% of its 10 ns period
if {$mode eq "shift"} {
  set clocks {}
} else {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
}
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 1006 "ECO goals: no mean arrival of $clock at $corner"
  }
  set mean [dict get $means $corner]
  set worst 0.0
  set worst_name ""
  set count 0
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    if {![dict exists $port_pins $pin_name] || ![dict exists $corners $corner]} {
      continue
    }
    incr count
    set off [sta::time_sta_ui [expr {abs([dict get $corners $corner] - $mean)}]]
    if {$off > $worst} {
      set worst $off
      set worst_name $pin_name
    }
  }
  if {$count == 0} {
    utl::error FLW 1007 "ECO goals: no port register of $clock"
  }
  goal [expr {$worst <= $skew_goal}] [format "%s port skew %.1f ps at %s in %s over %d port registers, at most %.1f, at %s" \
    $clock $worst $corner $mode $count $skew_goal $worst_name]
}

if {$failures > 0} {
  utl::error FLW 1008 "ECO goals: $failures missed at $corner in $mode"
}
