# Timing view and abstract of a placed or routed block, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

read_sdc constraints/views/$::env(DESIGN_NAME).sdc
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef

# The view's arcs are reworked below. write_timing_model finds each input
# check with an ideal slew at the pin and without derates, and ends each
# output arc at its driver, before the tile's wire to the pin.
set channel [open $view]
set text [read $channel]
close $channel

proc fail {message} {
  puts "Error: abstract.tcl: $message"
  exit 1
}

# A ramp of the given 10-90% slew through one RC pole: its added 50% delay
# and its new slew, both in ps
proc through_pole {slew time_constant} {
  if {$time_constant <= 0} {
    return [list 0.0 $slew]
  }
  set ramp [expr {max($slew / 0.8, 1e-3)}]
  set crossings {}
  foreach level {0.1 0.5 0.9} {
    set low 0.0
    set high [expr {$ramp + 30 * $time_constant}]
    for {set step 0} {$step < 60} {incr step} {
      set time [expr {($low + $high) / 2}]
      if {$time <= $ramp} {
        set value [expr {($time - $time_constant * (1 - exp(-$time / $time_constant))) / $ramp}]
      } else {
        set value [expr {1 - $time_constant / $ramp * (exp(-($time - $ramp) / $time_constant) - exp(-$time / $time_constant))}]
      }
      if {$value < $level} {
        set low $time
      } else {
        set high $time
      }
    }
    lappend crossings $time
  }
  lassign $crossings early middle late
  return [list [expr {$middle - $ramp / 2}] [expr {$late - $early}]]
}

proc format_list {values} {
  join [lmap value $values {format %.5f $value}] {, }
}

# Input checks against the slew at the pin
# With data arriving at zero, the setup margin is the period less the setup
# slack and the hold margin is the hold slack negated, derates included.

# Pin properties crash the timer until a first search has built the graph
sta::worst_slack_cmd max
set period [get_property [get_clocks clk] period]
set input_slews {10 40 80 160 320 640}
set data_inputs [all_inputs -no_clocks]
set margins {}
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]
      if {$setup ne "INF"} {
        dict lappend margins [list $name setup $rf] [expr {$period - $setup}]
      }
      if {$hold ne "INF"} {
        dict lappend margins [list $name hold $rf] [expr {-$hold}]
      }
    }
  }
}

set template "  lu_table_template(input_slew) {\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[format_list $input_slews]\");\n  }\n"
set at [string first "  lu_table_template(" $text]
if {$at < 0} {
  fail "$view has no table template"
}
set text "[string range $text 0 [expr {$at - 1}]]$template[string range $text $at end]"

# Output arcs with the wire to the pin
# write_timing_model leaves out the tile's wire from an output driver to its
# pin. Its resistance from our SPEF, times the top's part of the load, is a
# pole that each arc's ramp passes through. The fast view serves hold, so
# its arcs start from the earliest clock-to-output instead of the latest.
unset_timing_derate
set wire_resistance {}
if {[file exists $spef]} {
  set channel [open $spef]
  set parasitics [read $channel]
  close $channel
  set at 0
  while {[regexp -indices -start $at -line {^\*P (\S+) O\s*$} $parasitics match port_span]} {
    set at [lindex $match 1]
    set port [string range $parasitics {*}$port_span]
    set start [string last "\n*D_NET " $parasitics $at]
    set stop [string first "\n*END" $parasitics $at]
    set net [string range $parasitics $start $stop]
    if {![regexp -line {^\*I (\S+) O} $net -> driver]} {
      continue
    }
    set links {}
    set resistances [string range $net [string first "\n*RES" $net] end]
    foreach {- from to ohms} [regexp -all -inline -line {^\d+ (\S+) (\S+) ([0-9.eE+-]+)\s*$} $resistances] {
      dict lappend links $from [list $to $ohms]
      dict lappend links $to [list $from $ohms]
    }

    # The net is a tree, so a walk from the driver meets the pin once.
    set reached [dict create $driver 0.0]
    set waiting [list $driver]
    while {[llength $waiting] > 0} {
      set node [lindex $waiting end]
      set waiting [lrange $waiting 0 end-1]
      if {![dict exists $links $node]} {
        continue
      }
      foreach link [dict get $links $node] {
        lassign $link next ohms
        if {![dict exists $reached $next]} {
          dict set reached $next [expr {[dict get $reached $node] + $ohms}]
          lappend waiting $next
        }
      }
    }
    if {[dict exists $reached $port]} {
      dict set wire_resistance $port [dict get $reached $port]
    }
  }
  unset parasitics
}

set early_shift {}
if {$corner eq "fast"} {
  foreach port [all_outputs] {
    set pin [sta::get_port_pin_error pin $port]
    foreach rf {rise fall} {
      set late [get_property $pin arrival_max_$rf]
      set early [get_property $pin arrival_min_$rf]
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
        dict set early_shift [list [get_full_name $port] $rf] [expr {$early - $late}]
      }
    }
  }
}

# Rewrite each pin of the view
set out ""
set starts [regexp -all -indices -inline {\n    pin\("[^"]+"\) \{} $text]
lappend starts [list [string length $text] [string length $text]]
append out [string range $text 0 [lindex $starts 0 0]-1]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set block [string range $text [lindex $starts $index 0] [lindex $starts $index+1 0]-1]
  regexp {pin\("([^"]+)"\)} $block -> name

  foreach check {setup hold} {
    set pattern [string map [list CHECK $check] {timing_type : CHECK_rising;\s*rise_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}}]
    if {![regexp -indices $pattern $block match]} {
      if {[dict exists $margins [list $name $check rise]]} {
        fail "$name has a $check margin but no $check arc in $view"
      }
      continue
    }
    set tables {}
    foreach rf {rise fall} {
      if {![dict exists $margins [list $name $check $rf]]} {
        fail "$name has a $check arc in $view but no $rf margin"
      }
      append tables "${rf}_constraint(input_slew) \{\n          index_1(\"[format_list $input_slews]\");\n"
      append tables "          values(\"[format_list [dict get $margins [list $name $check $rf]]]\");\n        \}\n        "
    }
    set group [string range $block {*}$match]
    regexp {timing_type : [a-z]+_rising;\s*} $group head
    set block [string replace $block {*}$match "$head[string trimright $tables]"]
  }

  set ohms [expr {[dict exists $wire_resistance $name] ? [dict get $wire_resistance $name] : 0.0}]
  if {[regexp {capacitance : ([0-9.]+);} $block -> own_load] && [string match "*timing_type : rising_edge;*" $block]} {
    set found {}
    foreach {table rf kind} {cell_rise rise delay rise_transition rise slew cell_fall fall delay fall_transition fall slew} {
      set pattern [string map [list TABLE $table] {TABLE\([^)]+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
      if {![regexp -indices $pattern $block match loads_span values_span]} {
        fail "$name has no $table table in $view"
      }
      set loads [split [string map {" " ""} [string range $block {*}$loads_span]] ,]
      set values [split [string map {" " ""} [string range $block {*}$values_span]] ,]
      dict set found $kind$rf [list $loads $values $values_span]
    }

    # Each load's pole, driven by the driver's own slew at that load
    set reworked {}
    foreach rf {rise fall} {
      lassign [dict get $found slew$rf] loads slews
      lassign [dict get $found delay$rf] - delays
      set shift [expr {[dict exists $early_shift [list $name $rf]] ? [dict get $early_shift [list $name $rf]] : 0.0}]
      set new_delays {}
      set new_slews {}
      foreach load $loads delay $delays slew $slews {
        # ohm times fF is 1e-3 ps
        lassign [through_pole $slew [expr {$ohms * max(0.0, $load - $own_load) * 1e-3}]] added pin_slew
        lappend new_delays [expr {$delay + $shift + $added}]
        lappend new_slews $pin_slew
      }
      dict set reworked delay$rf $new_delays
      dict set reworked slew$rf $new_slews
    }

    # From the end of the block, so the earlier spans stay valid
    set spans {}
    dict for {key entry} $found {
      lappend spans [list [lindex $entry 2 0] [lindex $entry 2 1] [dict get $reworked $key]]
    }
    foreach span [lsort -integer -decreasing -index 0 $spans] {
      lassign $span first last values
      set block [string replace $block $first $last [format_list $values]]
    }
  }
  append out $block
}

set channel [open $view w]
puts -nonewline $channel $out
close $channel
puts "abstract.tcl: $view with [dict size $margins] input margins tabled, [dict size $wire_resistance] output wires"
