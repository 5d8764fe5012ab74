# Steps shared by the routed ECOs

# The routed database NAME.odb with its SDC, then the flow's constraints
# read again on the built clock tree, so that the port budgets follow the
# routed clock, and NAME.spef at each corner
proc eco_load_routed {name} {
  load_design $name.odb $name.sdc
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::env(FLOW_SDC)]
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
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

# Cells added or changed since the states given are legalised while the
# others are locked, so that only they move; returns them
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
