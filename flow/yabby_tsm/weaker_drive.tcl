# Hold repair by weaker drives, for endpoints that a hold buffer cannot serve
#
# Each cell on the worst short path to an endpoint under hold_margin, from
# the start, is swapped for a weaker drive of the same function, threshold
# and footprint, strongest first (INVx1 to INVxp67 and INVxp33). A swap
# stays while the endpoint's setup slack stays over setup_floor (or what it
# was) and the worst setup path through the cell over through_floor (or
# what it was), and the slew at its loads within 250 ps. The cell keeps its place; eco_route_changes reroutes the
# nets of every cell whose master changed. Returns the number of swaps.

proc drive_of {name} {
  if {![regexp {^(.+?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(SL|L|R)$} $name -> stem whole part f flavour]} {
    return ""
  }
  set value [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : double("0.$part"))}]
  return [list $stem $value $f $flavour]
}
proc weaker_cells {cell} {
  set master [get_property $cell ref_name]
  set drive [drive_of $master]
  if {$drive eq ""} {
    return {}
  }
  lassign $drive stem value f flavour
  set width [[[ord::get_db] findMaster $master] getWidth]
  set found [dict create]
  foreach lib_cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    set other [drive_of $name]
    set db_master [[ord::get_db] findMaster $name]
    if {$other eq "" || [lindex $other 0] ne $stem || $db_master eq "NULL" || [$db_master getWidth] != $width} {
      continue
    }
    if {[lindex $other 1] < $value && ![dict exists $found $name]} {
      dict set found $name [list [lindex $other 1] $lib_cell]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 0 [dict values $found]] {lindex $entry 1}]
}
proc endpoint_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
# A setup slack kept: over the floor, or no worse than it was
proc setup_kept {new old floor} {
  return [expr {$new eq "INF" || $new >= $floor || ($old ne "INF" && $new >= $old)}]
}
# Worst setup slack through the output pins of a cell, INF where untimed
proc through_setup {cell_name} {
  set worst INF
  foreach output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
# Worst slew at the loads of a cell's outputs, in ps
proc load_slew {cell_name} {
  set worst 0.0
  foreach output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc weaker_drive_repair {hold_margin setup_floor through_floor} {
  set downsized 0
  # Endpoints first: a path object does not outlive the next cell change.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend endpoints [get_full_name $endpoint]
    }
  }
  foreach name $endpoints {
    lassign [endpoint_slacks [get_pins $name]] setup hold
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0]
    # Each cell's output on the path with the next cell's input pin
    set steps {}
    set cell_name ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
      } elseif {$cell_name ne ""} {
        lappend steps [list $cell_name $pin_name]
        set cell_name ""
      }
    }
    set done 0
    foreach step $steps {
      if {$done} {
        break
      }
      lassign $step cell_name load_pin
      set cell [get_cells $cell_name]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set original [get_lib_cells -of_objects $cell]
      set old_through [through_setup $cell_name]
      foreach lib_cell [weaker_cells $cell] {
        replace_cell $cell $lib_cell
        lassign [endpoint_slacks [get_pins $name]] new_setup new_hold
        set through [through_setup $cell_name]
        if {$new_hold > $hold && [setup_kept $new_setup $setup $setup_floor] && [setup_kept $through $old_through $through_floor]
            && [load_slew $cell_name] <= 250.0} {
          utl::info FLW 1053 [format "Hold %.1f ps at %s: %s from %s to %s, now hold %.1f ps, setup %.1f ps, %s ps through it" \
            $hold $name $cell_name [get_name $original] [get_name $lib_cell] $new_hold $new_setup \
            [expr {$through eq "INF" ? "INF" : [format %.1f $through]}]]
          incr downsized
          set hold $new_hold
          set setup $new_setup
          set original $lib_cell
          set old_through $through
          if {$new_hold >= $hold_margin} {
            set done 1
            break
          }
        } else {
          replace_cell $cell $original
        }
      }
    }
    if {!$done} {
      utl::warn FLW 1054 [format "Hold %.1f ps at %s stays under %.1f ps" $hold $name $hold_margin]
    }
  }
  return $downsized
}
