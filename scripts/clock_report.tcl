# Clock arrival at the port registers and macro clock pins of a built tree
# Usage: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=scripts/clock_report.tcl CLOCK_STAGE=4_cts

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set failures 0

# Flops whose data pins a data port reaches, or that drive a data port,
# through combinational logic only. The test controls, scan ports and the
# reset reach every flop, so they are left out.
proc port_registers {direction} {
  set data_ports {}
  set ports [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach port $ports {
    if {![regexp {^(scan_|test_mode|rst_n|ring_rst_n)} [get_full_name $port]]} {
      lappend data_ports $port
    }
  }
  if {$direction eq "in"} {
    set cells [get_fanout -from $data_ports -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $data_ports -startpoints_only -only_cells]
  }
  set flops {}
  foreach cell $cells {
    set ref [get_property $cell ref_name]
    if {![string match ICG* $ref] && ![string match fakeram* $ref] && $ref ne "tsm_tile"} {
      lappend flops $cell
    }
  }
  return $flops
}

proc report_group {name cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  report_pins $name $pins
}

proc report_pins {name pins} {
  global failures
  set arrivals {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    # A pin that the tree does not reach reads no arrival, or zero
    if {$value eq "" || $value eq "INF" || $value eq "-INF" || $value <= 0.0} {
      puts "FAIL: no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend arrivals $value
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL: $name has no clock pins"
    incr failures
    return
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-28s %5d pins  arrival %7.1f %7.1f %7.1f ps  spread %6.1f ps" \
    $name [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

set core_registers [all_registers -cells -clock clk]
set inputs [lsort -unique [port_registers in]]
set outputs [lsort -unique [port_registers out]]
set masters {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref] || $ref eq "tsm_tile"} {
    lappend masters $ref
  }
}

puts "Clock arrival at the slow corner, $stage, propagated clocks"
report_group "clk registers" $core_registers
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {$name ne "clk"} {
    report_group "$name registers" [all_registers -cells -clock $name]
  }
}
report_group "input port registers" $inputs
report_group "output port registers" $outputs
foreach master [lsort -unique $masters] {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  report_pins "clock pins of $master" $pins
}

if {$failures != 0} {
  puts "clock report: $failures failures"
  exit 1
}
exit 0
