# Tile timing views against flat timing, pin by pin on every tile copy

source scripts/flat_design.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set step [setting STEP]
set out_dir [setting OUT]
set corners {slow SS fast FF}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set groups {pr_ rs_ cfg_ rst_n scan clk}

# Setup is judged at the slow corner and hold at the fast one.
set checks {slow max fast min}

proc port_group {port} {
  set name [regsub {\[\d+\]$} $port {}]
  switch -glob -- $name {
    pr_* {return pr_}
    rs_* {return rs_}
    cfg_* {return cfg_}
    rst_n {return rst_n}
    scan_* - test_mode {return scan}
    clk {return clk}
  }
  fail "port $port belongs to no group"
}

proc ps {value} {
  format %.2f $value
}

# Keeps the error of largest size under a key, with the pin it was seen at
proc keep_largest {key value where} {
  upvar errors errors
  if {![dict exists $errors $key] || abs($value) > abs([lindex [dict get $errors $key] 0])} {
    dict set errors $key [list $value $where]
  }
}

# Table of both corners
# A row is a group's inputs, outputs or clock pin at one corner.
if {$step eq "table"} {
  set errors {}
  set ranges {}
  set counts {}
  set problems {}
  foreach {corner tag} $corners {
    set path [need $out_dir/compare_$corner.tsv]
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "# view accuracy $corner"} {
      fail "$path does not start with its header"
    }
    foreach line [lrange $lines 1 end] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        path {
          lassign $fields - tile port group direction status pin_error end_error slack_error
          set key [list $group $direction $corner]
          dict incr counts [list {*}$key $status]
          if {$status in {"missing in view" "missing in flat"}} {
            lappend problems "$corner $tile/$port: $status"
          }
          if {$status ne "compared"} {
            continue
          }
          foreach column {pin end slack} value [list $pin_error $end_error $slack_error] {
            if {$value eq "-"} {
              continue
            }
            if {![string is double -strict $value]} {
              fail "$path: unreadable figure in: $line"
            }
            keep_largest [list {*}$key $column] $value $tile/$port
          }
          if {[dict exists $ranges $key]} {
            lassign [dict get $ranges $key] low high
            dict set ranges $key [list [expr {min($low, $slack_error)}] [expr {max($high, $slack_error)}]]
          } else {
            dict set ranges $key [list $slack_error $slack_error]
          }
        }
        clock {
          lassign $fields - tile view flat
          if {![string is double -strict $view] || ![string is double -strict $flat]} {
            fail "$path: unreadable figure in: $line"
          }
          set key [list clk clock $corner]
          dict incr counts [list {*}$key compared]
          keep_largest [list {*}$key end] [expr {$view - $flat}] $tile/clk
        }
        reference {
        }
        default {
          fail "$path: unparsed line: $line"
        }
      }
    }
  }

  puts ""
  puts "Tile views against flat timing: view minus flat in ps, the largest of each group"
  puts "Setup at SS, hold at FF. A positive slack error means the view is optimistic."
  puts "Pin arr. is at the first top pin after an output, End arr. at the top endpoint;"
  puts "for clk, End arr. is the clock insertion to the registers without derates."
  puts ""
  set format "%-6s %-6s %-6s %8s %8s %9s %9s %9s %17s  %s"
  puts [format $format Group Pins Corner Compared "No path" "Pin arr." "End arr." Slack "Slack range" "Largest at"]
  foreach group $groups {
    foreach direction {input output clock} {
      foreach {corner tag} $corners {
        set key [list $group $direction $corner]
        set compared [expr {[dict exists $counts [list {*}$key compared]] ? [dict get $counts [list {*}$key compared]] : 0}]
        set none [expr {[dict exists $counts [list {*}$key "no path"]] ? [dict get $counts [list {*}$key "no path"]] : 0}]
        if {$compared == 0 && $none == 0} {
          continue
        }
        set row {}
        foreach column {pin end slack} {
          if {[dict exists $errors [list {*}$key $column]]} {
            lappend row [format %+.2f [lindex [dict get $errors [list {*}$key $column]] 0]]
          } else {
            lappend row -
          }
        }
        set where -
        foreach column {end slack} {
          if {[dict exists $errors [list {*}$key $column]]} {
            set where [lindex [dict get $errors [list {*}$key $column]] 1]
          }
        }
        set range -
        if {[dict exists $ranges $key]} {
          set range [format "%+.2f..%+.2f" {*}[dict get $ranges $key]]
        }
        puts [format $format $group [dict get {input in output out clock clock} $direction] $tag $compared $none {*}$row $range $where]
      }
    }
  }
  puts ""

  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 0} {
    fail "[llength $problems] paths timed on one side only"
  }
  foreach group $groups {
    foreach {corner tag} $corners {
      set compared 0
      foreach direction {input output clock} {
        set key [list $group $direction $corner compared]
        if {[dict exists $counts $key]} {
          incr compared [dict get $counts $key]
        }
      }
      if {$compared == 0} {
        fail "group $group has no compared path at $tag"
      }
    }
  }
  puts "pass: every group compared at both corners"
  exit 0
}

# Both timing steps
set corner [setting CORNER]
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}
set corner_tag [dict get $corners $corner]
set side [dict get $checks $corner]
set slack_property slack_$side
set flow_home [setting FLOW_HOME]
set tile_out [setting TILE_OUT]
set top_out [setting TOP_OUT]

# Cells and macros at the corner
suppress_msg 1212
set cell_libs [read_libraries $flow_home $corner_tag]

# Nominal voltage and temperature from a Liberty header
proc operating_point {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set header [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature]} {
    fail "$path has no nominal voltage or temperature"
  }
  return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}

# Netlists and parasitics
if {$step eq "flat"} {
  read_flat_design $tile_out $top_out $corner_tag
} elseif {$step eq "view"} {
  set views [setting VIEWS]
  set view_corner $corner

  # VIEW_CORRUPT=slow-at-fast reads the slow view at the fast corner, a bad
  # input that must fail.
  set corrupt [expr {[info exists ::env(VIEW_CORRUPT)] ? $::env(VIEW_CORRUPT) : ""}]
  if {$corrupt ni {"" slow-at-fast}} {
    fail "unknown VIEW_CORRUPT $corrupt"
  }
  if {$corrupt eq "slow-at-fast" && $corner eq "fast"} {
    puts "VIEW_CORRUPT=$corrupt: the slow view is read at the fast corner"
    set view_corner slow
  }
  set view_lib [need $views/tsm_tile_$view_corner.lib]
  set view_point [operating_point $view_lib]
  set cell_point [operating_point [lindex $cell_libs 0]]
  if {$view_point ne $cell_point} {
    fail "$view_lib is made at [join $view_point { V, }] C, the cells at [join $cell_point { V, }] C"
  }
  read_liberty $view_lib
  set top_netlist [need $top_out/layout/final.v]
  read_verilog $top_netlist
  link_design yabby_tsm
  read_parasitics $top_out/parasitics/$corner_tag.spef yabby_tsm
  if {[get_lib_cells -quiet tsm_tile_$view_corner/tsm_tile] eq ""} {
    fail "$view_lib holds no tsm_tile"
  }
} else {
  fail "unknown STEP $step"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || [get_property $cell ref_name] ne "tsm_tile"} {
    fail "no tile copy $tile"
  }
}

# Port budget reference in the top, in both steps
trace add execution source leave keep_reference_in_top
set references [read_top_constraints func]

# Leaf pins on the net of a tile pin inside the copy
proc inside_pins {tile pin} {
  set inside {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![get_property $other is_hierarchical] && [string match $tile/* [get_full_name $other]]} {
      lappend inside $other
    }
  }
  $iterator finish
  return $inside
}

proc pin_slack {pin} {
  get_property $pin $::slack_property
}

# Endpoint of the worst path through a pin, found by following the
# successor of least slack. The first step can be kept off the tile.
proc worst_endpoint {pin {avoid ""}} {
  while 1 {
    set next ""
    set next_slack ""
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold}} {
          continue
        }
        set to [$edge to_pin]
        if {$avoid ne "" && [string match $avoid/* [get_full_name $to]]} {
          continue
        }
        set slack [pin_slack $to]
        if {$slack eq "INF"} {
          continue
        }
        if {$next eq "" || $slack < $next_slack} {
          set next $to
          set next_slack $slack
        }
      }
      $edges finish
    }
    if {$next eq ""} {
      return $pin
    }
    set pin $next
    set avoid ""
  }
}

proc object_by_name {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    set found [get_cells -quiet $name]
  }
  if {[llength $found] != 1} {
    fail "cannot find $name"
  }
  return $found
}

proc arrival_at {path_end name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      return [get_property $point arrival]
    }
  }
  fail "the path has no point at $name"
}

# Where a flat path crosses the tile edge: its first pin inside the copy
# for an input, its first pin in the top after the copy for an output. The
# tile pin itself is no node of the flat netlist.
proc crossing {path_end tile direction} {
  set inside 0
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match $tile/* $name]} {
      set inside 1
      if {$direction eq "input"} {
        return [list $name [get_property $point arrival]]
      }
    } elseif {$inside && $direction eq "output"} {
      return [list $name [get_property $point arrival]]
    }
  }
  fail "a path through a pin of $tile does not cross its edge"
}

# Flat: every tile pin on its worst path
if {$step eq "flat"} {
  set registers {}
  foreach register [all_registers -clock_pins] {
    set tile [in_tile [get_full_name $register]]
    if {$tile ne ""} {
      dict lappend registers $tile $register
    }
  }

  set rows {}
  set clock_rows {}
  set clock_loads {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      set name [get_full_name $pin]
      set port [string range $name [string length $tile/] end]
      set group [port_group $port]
      set inside [inside_pins $tile $pin]
      set direction [get_property $pin direction]

      if {$group eq "clk"} {
        dict set clock_loads $tile $inside
        continue
      }

      if {$direction eq "input"} {
        set start_pins $inside
        set avoid ""
      } elseif {$direction eq "output"} {
        set start_pins {}
        foreach candidate $inside {
          if {[get_property $candidate direction] eq "output"} {
            lappend start_pins $candidate
          }
        }
        if {[llength $start_pins] != 1} {
          fail "$name has [llength $start_pins] drivers inside the tile"
        }
        set avoid $tile
      } else {
        fail "$name is $direction"
      }
      set boundary ""
      set worst INF
      foreach candidate $start_pins {
        set slack [pin_slack $candidate]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
          set boundary $candidate
          set worst $slack
        }
      }
      if {$boundary eq ""} {
        lappend rows [list $tile $port $group $direction "no path" - - - - - - -]
        continue
      }

      set end [get_full_name [worst_endpoint $boundary $avoid]]
      set ends [find_timing_paths -path_delay $side -through $pin -to [object_by_name $end] -group_path_count 1]
      if {[llength $ends] != 1} {
        fail "no flat path through $name to $end"
      }
      set path_end [lindex $ends 0]
      set start [get_full_name [get_property $path_end startpoint]]
      if {![get_property [get_property $path_end startpoint] is_port]} {
        set start [file dirname $start]
      }
      foreach point [list $start $end] {
        set other [in_tile $point]
        if {$other ne "" && $other ne $tile} {
          fail "$name is on a path between two tile copies, $start to $end"
        }
      }
      lassign [crossing $path_end $tile $direction] boundary_name boundary_arrival
      lappend rows [list $tile $port $group $direction compared $start $end [$path_end end_transition] \
        $boundary_name [ps $boundary_arrival] \
        [ps [sta::time_sta_ui [$path_end data_arrival_time]]] [ps [get_property $path_end slack]]]
    }
  }

  # Clock insertion from the tile pin to the copy's registers
  # The view states it without derates, as the tree builder reads it, so
  # the derates are taken off once every path is timed.
  unset_timing_derate
  foreach tile $tiles {
    if {![dict exists $clock_loads $tile]} {
      fail "$tile has no clock pin"
    }
    set entry ""
    set slew ""
    foreach load [dict get $clock_loads $tile] {
      set time [get_property $load arrival_${side}_rise]
      if {$entry eq "" || $time < $entry} {
        set entry $time
        set slew [get_property $load slew_${side}_rise]
      }
    }
    set insertion ""
    foreach register [dict get $registers $tile] {
      set time [get_property $register arrival_${side}_rise]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        continue
      }
      if {$insertion eq "" || ($side eq "max" && $time > $insertion) || ($side eq "min" && $time < $insertion)} {
        set insertion $time
      }
    }
    if {$entry eq "" || $insertion eq ""} {
      fail "no clock arrival in $tile"
    }
    lappend clock_rows [list $tile [ps [expr {$insertion - $entry}]] [ps $slew]]
  }

  file mkdir $out_dir
  set channel [open $out_dir/flat_$corner.tsv.new w]
  puts $channel "# flat paths $corner"
  puts $channel [join [list source $tile_out $top_out] \t]
  foreach reference $references {
    puts $channel [join [list reference $reference] \t]
  }
  foreach row $clock_rows {
    puts $channel [join [concat clock $row] \t]
  }
  foreach row $rows {
    puts $channel [join [concat path $row] \t]
  }
  close $channel
  file rename -force $out_dir/flat_$corner.tsv.new $out_dir/flat_$corner.tsv
  set compared [llength [lsearch -all -index 4 $rows compared]]
  puts "flat $corner: [llength $rows] tile pins, $compared on a path, [llength $clock_rows] clock pins"
  exit 0
}

# View: the same paths through the tile views
set path [need $out_dir/flat_$corner.tsv]
set channel [open $path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "# flat paths $corner"} {
  fail "$path does not start with its header"
}

# Clock tree insertion that the view states, from its own text
proc view_insertion {path side} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set role [dict get {max max_clock_tree_path min min_clock_tree_path} $side]
  set start [string first {pin("clk")} $text]
  set stop [string first {pin(} $text [expr {$start + 1}]]
  set pattern [string map [list ROLE $role] {timing_type : ROLE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
  if {$start < 0 || $stop < 0 || ![regexp $pattern [string range $text $start $stop] -> value]} {
    fail "$path has no $role rise on clk"
  }
  return $value
}
set insertion [ps [view_insertion $view_lib $side]]

set flat_references {}
set compare {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    source {
      if {[lrange $fields 1 end] ne [list $tile_out $top_out]} {
        fail "$path was timed on [join [lrange $fields 1 end] {, }]"
      }
    }
    reference {
      lappend flat_references [lindex $fields 1]
    }
    clock {
      lassign $fields - tile flat slew
      lappend compare [list clock $tile $insertion $flat $slew]
    }
    path {
      lassign $fields - tile port group direction status start end end_edge boundary pin_arrival end_arrival slack
      set pin [get_pins -quiet $tile/$port]
      if {[llength $pin] != 1} {
        fail "no pin $tile/$port on the view"
      }
      if {$status eq "no path"} {
        set view_slack [pin_slack $pin]
        set verdict [expr {$view_slack eq "INF" ? "no path" : "missing in flat"}]
        lappend compare [list path $tile $port $group $direction $verdict - - -]
        continue
      }
      if {$status ne "compared" || $end_edge ni {^ v}} {
        fail "$path: unparsed line: $line"
      }
      if {[in_tile $end] eq ""} {
        set options [list -through $pin [dict get {^ -rise_to v -fall_to} $end_edge] [object_by_name $end]]
      } else {
        set options [list -through $pin -to $pin]
      }
      set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 1]

      # A search with -from is slow at this size, so it is made only when
      # the worst path to the end starts elsewhere than the flat one.
      if {[llength $ends] == 1 && [in_tile $start] eq ""} {
        set found [get_property [lindex $ends 0] startpoint]
        set found_name [get_full_name $found]
        if {![get_property $found is_port]} {
          set found_name [file dirname $found_name]
        }
        if {$found_name ne $start} {
          set ends [find_timing_paths -path_delay $side -from [object_by_name $start] {*}$options -group_path_count 1]
        }
      }
      if {[llength $ends] != 1} {
        lappend compare [list path $tile $port $group $direction "missing in view" - - -]
        continue
      }
      set path_end [lindex $ends 0]
      set view_slack [get_property $path_end slack]
      set pin_error -
      set end_error -
      set view_pin -
      if {$direction eq "output"} {
        set view_pin [ps [arrival_at $path_end $boundary]]
        set pin_error [ps [expr {$view_pin - $pin_arrival}]]
      }
      if {[in_tile $end] eq ""} {
        set end_error [ps [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $end_arrival}]]
      }
      lappend compare [list path $tile $port $group $direction compared $pin_error $end_error \
        [ps [expr {$view_slack - $slack}]] $start $end $boundary $pin_arrival $end_arrival $slack $view_pin [ps $view_slack]]
    }
    default {
      fail "$path: unparsed line: $line"
    }
  }
}
if {$flat_references ne $references} {
  fail "port budget references differ: flat [join $flat_references { }], view [join $references { }]"
}

set channel [open $out_dir/compare_$corner.tsv.new w]
puts $channel "# view accuracy $corner"
foreach reference $references {
  puts $channel [join [list reference $reference] \t]
}
foreach row $compare {
  puts $channel [join $row \t]
}
close $channel
file rename -force $out_dir/compare_$corner.tsv.new $out_dir/compare_$corner.tsv
puts "view $corner: $view_lib against [llength $compare] flat rows"
exit 0
