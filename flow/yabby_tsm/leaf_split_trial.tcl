# Trial of the leaf split (split_long_leaves in clock_lib.tcl) on a built
# clock tree, in the flow's run environment:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/yabby_tsm/config.mk \
#     WORK_HOME=<copy> TILE_ABSTRACT=build/tsm_tile/abstract \
#     run RUN_SCRIPT=flow/yabby_tsm/leaf_split_trial.tcl
#
# where <copy>/results/asap7/yabby_tsm/base holds a copy of 4_cts.odb and
# 4_cts.sdc. It prints, before and after the split, the registers' earliest,
# latest and mean clock arrival, the port registers more than 40 ps from
# the mean and the worst of them, and the sinks with a slew over 50 ps, with
# placement parasitics and the tree's wire setting (pre_cts.tcl). Nothing
# is written back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source flow/yabby_tsm/clock_lib.tcl
source flow/yabby_tsm/legalizer.tcl
set ports [port_registers]
set pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $ref] && ![string match fakeram* $ref] && $ref ne "tsm_tile"} {
    lappend pins $pin
  }
}
proc trial_figures {tag pins ports} {
  estimate_parasitics -placement
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set over 0
  set worst 0.0
  set slews 0
  set worst_slew 0.0
  foreach pin $pins value $values {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $ports $cell]} {
      set worst [expr {max($worst, abs($value - $mean))}]
      if {abs($value - $mean) > 40} {
        incr over
      }
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > 50} {
      incr slews
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  puts [format "%s: registers %.1f to %.1f ps, mean %.1f; port registers over 40 ps from it %d, worst %.1f; sinks over 50 ps of slew %d, worst %.1f" \
    $tag [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $over $worst $slews $worst_slew]
}
trial_figures before $pins $ports
split_long_leaves 50
detailed_placement
trial_figures after $pins $ports
