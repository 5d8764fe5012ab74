# Threshold-swap ECO on the routed top

# Flavours share footprint and pins, so a swap moves no cell and no wire
source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_0_eco
source flow/scripts/port_budgets.tcl
set budget_changes [shift_to_command_budgets slow fast]

# The libraries' max_transition is 320 ps, and swaps aim 5% inside it.
# Hold and setup aim 2 ps over the closure goals (5 and 10 ps).
set slew_limit 304.0
set hold_margin 7.0
set setup_margin 12.0

proc twin {cell flavour} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */$stem$flavour]
  if {[llength $lib_cell] == 0} {
    return ""
  }
  return [lindex $lib_cell 0]
}

proc flavour {cell} {
  if {![regexp {_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    return ""
  }
  return $flavour
}

proc endpoint_of {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] != 1} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    utl::error FLW 930 "ECO: no pin or port $name"
  }
  return $object
}

proc worst_path {name side} {
  return [lindex [find_timing_paths -path_delay $side -to [endpoint_of $name]] 0]
}

# Cells that drive a point of the path, in path order
# Unlike the tile's ECO, every cell on the path may swap, flops included,
# because the top's short paths run from a register through one gate or
# from an input port through its buffer and two gates. The tile's script
# stays as it is because its ECO and views are signed off.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    lappend cells [get_cells -of_objects $pin]
  }
  return $cells
}

# Setup and hold slack of each data pin in ps, INF where untimed
proc pin_slacks {cell} {
  set slacks {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      continue
    }
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    lappend slacks [list [get_full_name $pin] [expr {$max eq "" ? "INF" : $max}] [expr {$min eq "" ? "INF" : $min}]]
  }
  return $slacks
}

proc below {value floor} {
  return [expr {$value ne "INF" && $value < $floor}]
}

# Swap cell to lib_cell and keep it only if no data pin falls below a floor
# that it was above (setup 0, hold the hold margin) and no pin already below
# one gets worse, at both corners
proc try_swap {cell lib_cell} {
  set before [pin_slacks $cell]
  set original [get_lib_cells -of_objects $cell]
  replace_cell $cell $lib_cell
  foreach old $before new [pin_slacks $cell] {
    lassign $old name old_max old_min
    lassign $new name new_max new_min
    set max_floor [expr {[below $old_max 0.0] ? $old_max : 0.0}]
    set min_floor [expr {[below $old_min $::hold_margin] ? $old_min : $::hold_margin}]
    if {[below $new_max $max_floor] || [below $new_min $min_floor]} {
      replace_cell $cell $original
      return 0
    }
  }
  return 1
}

report_worst_slack -max
report_worst_slack -min

# Slew: drivers of nets whose loads see more than the limit
set swaps 0
foreach violator [eco_slew_violators $slew_limit] {
  lassign $violator net cell worst
  if {[flavour $cell] ne "SL" && [set faster [twin $cell SL]] ne ""} {
    if {[try_swap $cell $faster]} {
      incr swaps
      utl::info FLW 931 [format "slew %.1f ps on [get_full_name $net]: [get_full_name $cell] to SLVT" $worst]
    } else {
      utl::info FLW 937 [format "slew %.1f ps on [get_full_name $net]: [get_full_name $cell] kept, its hold margin" $worst]
    }
  }
}

# Swaps along the worst path to each endpoint within margin, ports included
# One cell and one flavour step at a time, up to rounds swaps an endpoint.
# steps maps each flavour to the next one in that direction.
proc swap_paths {side margin steps rounds kind found_id swap_id} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  utl::info FLW $found_id "[llength $endpoints] endpoints within $margin ps of $kind"
  set last [lindex $steps end]
  set swaps 0
  foreach name $endpoints {
    set tried {}
    for {set round 0} {$round < $rounds} {incr round} {
      set path [worst_path $name $side]
      set worst [get_property $path slack]
      if {$worst >= $margin} {
        break
      }
      set swapped 0
      foreach cell [path_cells $path] {
        set cell_name [get_full_name $cell]
        set from [flavour $cell]
        if {$from eq "" || $from eq $last || $cell_name in $tried} {
          continue
        }
        set to [dict get $steps $from]
        set lib_cell [twin $cell $to]
        if {$lib_cell eq ""} {
          continue
        }
        if {[try_swap $cell $lib_cell]} {
          incr swaps
          incr swapped
          utl::info FLW $swap_id [format "$kind %.1f ps at $name: $cell_name to $to" $worst]
          break
        }
        lappend tried $cell_name
      }
      if {!$swapped} {
        break
      }
    }
  }
  return $swaps
}

# Hold: slower cells on each short path
incr swaps [swap_paths min $hold_margin {SL L L R} 8 hold 932 933]

# Setup: faster cells on each long path, while each keeps its hold margin
incr swaps [swap_paths max $setup_margin {R L L SL} 12 setup 934 935]
utl::info FLW 936 "$swaps threshold swaps"

report_worst_slack -max
report_worst_slack -min
report_tns
restore_port_budgets $budget_changes
eco_write
