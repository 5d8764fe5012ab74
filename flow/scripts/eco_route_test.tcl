# Trial of eco_route.tcl on a copy of a routed block, with a fault chosen by ECO_ROUTE_TEST

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
proc read_parasitics {file} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}
read_parasitics $::env(RESULTS_DIR)/6_0_eco.spef
set_thread_count $::env(NUM_CORES)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set block [ord::get_db_block]
set fault [expr {[info exists ::env(ECO_ROUTE_TEST)] ? $::env(ECO_ROUTE_TEST) : "none"}]
set count [expr {[info exists ::env(ECO_ROUTE_CELLS)] ? $::env(ECO_ROUTE_CELLS) : 30}]

# Endpoints spread over the core
# One register D pin for each cell of a grid over the core, the one nearest
# the cell's centre.
set core [$block getCoreArea]
set columns [expr {int(ceil(sqrt($count * double([$core dx]) / [$core dy])))}]
set rows [expr {int(ceil(double($count) / $columns))}]
set nearest [dict create]
foreach cell [all_registers -edge_triggered] {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {[llength $pin] != 1} {
    continue
  }
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, ($center_x - [$core xMin]) * $columns / [$core dx])}]
  set row [expr {min($rows - 1, ($center_y - [$core yMin]) * $rows / [$core dy])}]
  set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
  set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
  set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
  set key [expr {$row * $columns + $column}]
  if {$key < $count && (![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 1])} {
    dict set nearest $key [list [get_full_name $pin] $distance]
  }
}
set endpoints [lmap {key entry} $nearest {lindex $entry 0}]
utl::info FLW 890 "ECO route trial: [llength $endpoints] endpoints on a $columns x $rows grid, fault $fault"

# Timing before, on the flow's parasitics
proc hold_slacks {endpoints} {
  set slacks {}
  foreach name $endpoints {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  return $slacks
}
report_worst_slack -max
report_worst_slack -min
report_tns
set slacks_before [hold_slacks $endpoints]

# Hold cells ahead of the endpoints, legalized around the locked others
remove_fillers
global_route -start_incremental
set delay_cell [get_lib_cells */HB1xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
set before [eco_cell_states]
set n 0
foreach name $endpoints {
  insert_buffer -load_pins [get_pins $name] -buffer_cell HB1xp67_ASAP7_75t_R \
    -buffer_name eco_route_hold_$n -net_name eco_route_hold_net_$n
  incr n
}
set_dont_use $delay_cell
set added [eco_legalize $before]

# Changed nets lose their wires
set ::eco_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $::eco_nets [$net getName]] < 0} {
      lappend ::eco_nets [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Held nets that an earlier attempt found in the way, to be routed again
if {[info exists ::env(ECO_ROUTE_EXTRA)]} {
  foreach name $::env(ECO_ROUTE_EXTRA) {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::eco_nets $name
  }
}
utl::info FLW 891 "ECO route trial: [llength $added] cells added, [llength $::eco_nets] nets to route"
global_route -end_incremental

# Faults
# held: a held net's wire gains a segment while the router runs
# unrouted: a changed net loses its wire while the router runs
# open: a new cell moves a row once routed
# violation: the router stops after its first iteration
set first_cell [lindex $added 0]
set first_net [$block findNet [lindex $::eco_nets 0]]
if {$fault eq "held"} {
  # The first net that is special during the route and carries a signal is a
  # held one, and its wire is the one kept aside.
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wires [$net getName] [$net getWire]
    }
  }
  proc add_segment {args} {
    foreach net [$::block getNets] {
      if {[$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [dict exists $::wires [$net getName]]} {
        break
      }
    }
    set wire [dict get $::wires [$net getName]]
    utl::info FLW 892 "ECO route trial: held net [$net getName] gains a segment"
    lassign [lsearch -inline -index 0 [wire_shapes $wire] *dbTechLayer] layer x1 y1 x2 y2
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $encoder addPoint [expr {($x1 + $x2) / 2 + 100}] [expr {($y1 + $y2) / 2}]
    $encoder end
  }
  trace add execution detailed_route leave add_segment
} elseif {$fault eq "unrouted"} {
  utl::info FLW 892 "ECO route trial: [$first_net getName] loses its wire"
  proc drop_wire {args} {
    odb::dbWire_destroy [$::first_net getWire]
  }
  trace add execution detailed_route leave drop_wire
} elseif {$fault eq "open"} {
  utl::info FLW 892 "ECO route trial: [$first_cell getName] moves up a row"
  proc move_cell {args} {
    lassign [$::first_cell getLocation] x y
    $::first_cell setLocation $x [expr {$y + [[$::first_cell getMaster] getHeight]}]
  }
  trace add execution detailed_route leave move_cell
} elseif {$fault eq "violation"} {
  set ::env(DETAILED_ROUTE_END_ITERATION) 0
}

# Route
# A failure of the script is reported at the end, so that the checks below
# also see the faulty result.
set start [clock seconds]
set failed [catch {source flow/scripts/eco_route.tcl} message]
utl::info FLW 893 "ECO route trial: eco_route.tcl took [expr {[clock seconds] - $start}] s"

# Checks on the result
set misplaced [catch {check_placement -verbose}]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
utl::info FLW 895 "ECO route trial: $unrouted signal nets of two or more pins without a wire"

# Fill and timing after, on extracted parasitics
filler_placement $::env(FILL_CELLS)
global_connect
incr misplaced [catch {check_placement}]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_parasitics $::env(RESULTS_DIR)/6_1_fill.spef
report_worst_slack -max
report_worst_slack -min
report_tns
foreach name $endpoints slack_before $slacks_before slack_after [hold_slacks $endpoints] {
  utl::info FLW 896 "ECO route trial: hold slack at $name $slack_before ps before, $slack_after ps after"
}
if {$failed} {
  utl::error FLW 897 "ECO route trial: eco_route.tcl failed: $message"
}
if {$misplaced > 0 || $unrouted > 0} {
  utl::error FLW 898 "ECO route trial: placement [expr {$misplaced > 0 ? "illegal" : "legal"}], $unrouted nets without a wire"
}
