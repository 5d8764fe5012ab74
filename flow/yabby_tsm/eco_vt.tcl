# Threshold-swap ECO on the routed top
#
# Cells of one function share their footprint and pins across the kit's
# threshold flavours, so swapping a cell for its twin moves no cell and
# changes no wire. As in the tile's ECO (flow/scripts/eco_vt.tcl): a driver
# over the slew limit becomes its SLVT twin; a cell on a path short of hold
# its next slower twin (SLVT to LVT to RVT); a cell on a path short of setup
# its next faster twin. Unlike the tile's, which swaps only buffers that
# drive the path's next pin alone, every cell on the path may swap, flops
# included, since the top's short paths run from a register through one
# gate, or from an input port through its buffer and two gates; a swap
# stands only if no data pin of the cell falls below 0 of setup slack or
# the hold margin of hold slack (or, if already below, gets worse), at both
# corners; and endpoints may be ports. The script of the tile is left as it is, since its ECO and views
# are signed off.
#
# Reads 6_0_eco.odb with its SDC and SPEF in the ECO variant's results
# folder, with the port budgets set again on the routed clock (func.sdc),
# and writes 6_1_fill.odb there, for the flow's final report and GDS steps.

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

# Setup and hold slack at each data pin of the cell (clock pins left out),
# in ps; a pin with no timed path reads INF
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

# Swaps cell to lib_cell; the swap stands if no data pin of the cell falls
# below a floor that it was above (setup 0, hold the hold margin) and no pin
# already below one gets worse, else the cell is put back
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

# Swaps along the worst path to each endpoint within margin of side (min
# for hold, max for setup), one cell and one flavour step at a time, up to
# rounds swaps an endpoint; steps maps each flavour to the next one that
# way, and the last flavour in it has none. Returns the number of swaps.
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
