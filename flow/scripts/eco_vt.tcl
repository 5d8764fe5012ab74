# Threshold-swap ECO on the routed tile

# Flavours share a footprint, so a swap moves no cell and no wire
source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_0_eco
source flow/scripts/port_budgets.tcl
set budget_changes [shift_to_command_budgets slow fast]

# Slew 5% inside the libraries' 320 ps max_transition, hold and setup
# 2 ps over the closure goals
set slew_limit 304.0
set hold_margin 7.0
set setup_margin 12.0

proc twin {cell flavour} {
  set master [get_property [get_cells $cell] ref_name]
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
  regexp {_(SL|L|R)$} [get_property [get_cells $cell] ref_name] -> flavour
  return $flavour
}

# Buffers on a path that drive its next pin alone, in path order
proc path_buffers {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      continue
    }
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
      lappend cells $cell
    }
  }
  return $cells
}

# Slew: drivers of nets whose loads see more than the limit
set swaps 0
foreach violator [eco_slew_violators $slew_limit] {
  lassign $violator net cell worst
  if {[flavour $cell] ne "SL" && [set faster [twin $cell SL]] ne ""} {
    replace_cell $cell $faster
    incr swaps
    utl::info FLW 980 [format "slew %.1f ps on [get_full_name $net]: [get_full_name $cell] to SLVT" $worst]
  }
}

# Hold: slower buffers on each short path, one step at a time
# Path objects go stale after the first swap, so endpoints are kept by name.
set slower {SL L L R}
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max $hold_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach name $endpoints {
  set endpoint [get_pins $name]
  for {set round 0} {$round < 4} {incr round} {
    set worst [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
    if {$worst >= $hold_margin} {
      break
    }
    set swapped 0
    foreach cell [path_buffers [lindex [find_timing_paths -path_delay min -to $endpoint] 0]] {
      set from [flavour $cell]
      if {$from eq "R"} {
        continue
      }
      set to [dict get $slower $from]
      set lib_cell [twin $cell $to]
      if {$lib_cell ne ""} {
        replace_cell $cell $lib_cell
        incr swaps
        incr swapped
        utl::info FLW 981 [format "hold %.1f ps at [get_full_name $endpoint]: [get_full_name $cell] to $to" $worst]
        break
      }
    }
    if {!$swapped} {
      break
    }
  }
}

# Setup: faster buffers on each long path, while its hold keeps the margin
# Hold repair before routing can leave delay cells on an input path that the
# routed clock no longer needs. On the tile's second build two HB4 cells held
# pr_data[88] at -35.8 ps setup and +47.8 ps hold.
set faster {R L L SL}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach name $endpoints {
  set endpoint [get_pins $name]
  set tried {}
  for {set round 0} {$round < 12} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
    set worst [get_property $path slack]
    if {$worst >= $setup_margin} {
      break
    }
    set swapped 0
    foreach cell [path_buffers $path] {
      set cell_name [get_full_name $cell]
      if {$cell_name in $tried} {
        continue
      }
      set from [flavour $cell]
      if {$from eq "SL"} {
        continue
      }
      set lib_cell [twin $cell [dict get $faster $from]]
      if {$lib_cell eq ""} {
        continue
      }
      set original [get_lib_cells -of_objects $cell]
      replace_cell $cell $lib_cell
      set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
      if {$hold < $hold_margin} {
        replace_cell $cell $original
        lappend tried $cell_name
        continue
      }
      incr swaps
      incr swapped
      utl::info FLW 983 [format "setup %.1f ps at $name: $cell_name to [dict get $faster $from], hold %.1f ps" \
        $worst $hold]
      break
    }
    if {!$swapped} {
      break
    }
  }
}
utl::info FLW 982 "$swaps threshold swaps"

report_worst_slack -max
report_worst_slack -min
restore_port_budgets $budget_changes
eco_write
