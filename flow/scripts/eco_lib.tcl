# Steps shared by the routed ECOs

# Routed database with fresh mode constraints and SPEF at every corner
# The stage's own SDC is not read because OpenSTA keeps the first reference
# pin that a port budget gets. Its budgets would count from the register
# picked when the tree was built.
proc eco_load_routed {name {sdc ""} {spef ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  if {$spef eq ""} {
    set spef $name
  }
  file copy -force $sdc $::env(RESULTS_DIR)/$name.constraints.sdc
  set ::clock_tree_built 1
  load_design $name.odb $name.constraints.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef.spef
  }
}

# Each cell's master and location, by name
proc eco_cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Legalise the changed cells around the locked others
proc eco_legalize {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# Detailed route, again where it stops on a pin
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, next to a cell that legalisation put beside it. The wires of the
# nets named are removed and the route runs once more. On the tile's routed
# repair at 5d918e8 that route left four violations (two shorts to the VDD
# strap on M3), and so did a route of the whole block on its guides, so
# the violations come from the cells' places and the caller must judge.
proc eco_detailed_route {block report route_args} {
  set drc $::env(REPORTS_DIR)/6_0_${report}_drc.rpt
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1 {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt == 2 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1016 "ECO detailed route: no net on pin $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 1017 "ECO detailed route stopped at $pin without access point: wire of [$net getName] removed"
    }
  }
}

# Legalise, reroute the touched nets and refill
# The caller must run global_route -start_incremental before its edits.
proc eco_route_changes {before touched report} {
  set block [ord::get_db_block]
  set changed [eco_legalize $before]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set wires 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  utl::info FLW 968 "[llength $changed] cells added or changed, [dict size $touched] nets touched, $wires wires removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$report.rpt

  # The flow's own router settings
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  eco_detailed_route $block $report $route_args
  set violations [detailed_route_num_drvs]
  utl::info FLW 969 "ECO detailed route: $violations violations"
  if {$violations > 0} {
    utl::error FLW 970 "ECO detailed route left $violations violations (6_0_${report}_drc.rpt)"
  }
  if {![design_is_routed]} {
    utl::error FLW 971 "ECO: the design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Database and SDC for the final report and GDS
proc eco_write {} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Upsize slew-limit drivers, one step a round for up to three rounds
proc eco_upsize_slew_drivers {limit} {
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set step [eco_upsize_slew_step $limit]
    incr resized $step
    if {$step == 0} {
      break
    }
  }
  return $resized
}

# Single-driver nets over the slew limit in ps, with driver and worst slew
proc eco_slew_violators {limit} {
  set found {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set worst 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      lappend found [list $net [get_cells -of_objects $driver] $worst]
    }
  }
  return $found
}

# One step up for each driver over the limit
proc eco_upsize_slew_step {limit} {
  set resized 0
  foreach violator [eco_slew_violators $limit] {
    lassign $violator net cell worst
    set master [get_property $cell ref_name]
    # A delay cell becomes the smallest buffer of its flavour first. On one
    # build the flow's repair had put HB1xp67 on the test enable's branch to
    # eight clock gates, and sign-off read their SE pins at 407 ps against 320.
    if {[regexp {^HB\dxp67_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      set master_next [get_lib_cells */BUFx2_ASAP7_75t_$flavour]
      replace_cell $cell $master_next
      incr resized
      utl::info FLW 1012 [format "Slew %.1f ps on %s: %s from %s to %s" $worst [get_full_name $net] \
        [get_full_name $cell] $master [get_name $master_next]]
      continue
    }
    if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(SL|L|R)$} $master -> kind strength flavour]} {
      utl::warn FLW 1010 [format "Slew %.1f ps on %s: its driver %s (%s) is no buffer or inverter" $worst \
        [get_full_name $net] [get_full_name $cell] $master]
      continue
    }
    set stronger ""
    set stronger_strength 0
    foreach lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavour] {
      set name [get_name $lib_cell]
      if {[regexp {^(BUF|INV)x(\d+)f?_} $name -> - other] && $other > $strength
          && ($stronger eq "" || $other < $stronger_strength)} {
        set stronger $lib_cell
        set stronger_strength $other
      }
    }
    if {$stronger eq ""} {
      utl::warn FLW 1011 [format "Slew %.1f ps on %s: no stronger cell than %s" $worst [get_full_name $net] $master]
      continue
    }
    replace_cell $cell $stronger
    incr resized
    utl::info FLW 1012 [format "Slew %.1f ps on %s: %s from %s to %s" $worst [get_full_name $net] \
      [get_full_name $cell] $master [get_name $stronger]]
  }
  return $resized
}
