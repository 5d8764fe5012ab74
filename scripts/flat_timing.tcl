# Flat timing of the top with every tile copy in place of its timing view

source scripts/flat_design.tcl

# Settings from make flat-timing
# TILE_OUT and TOP_OUT are the sign-off run folders of each level, with
# their layout/final.v and parasitics/CORNER.spef.
foreach name {TILE_OUT TOP_OUT CORNER MODE REPORT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set start [clock seconds]
set corner $::env(CORNER)
set mode $::env(MODE)
if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
set corner_tag [dict get {slow SS fast FF} $corner]

# Design and parasitics at the corner
set tile_out $::env(TILE_OUT)
set top_out $::env(TOP_OUT)
read_libraries $::env(FLOW_HOME) $corner_tag
set tiles [read_flat_design $tile_out $top_out $corner_tag]

# Drivers without parasitics
# A driver whose output is open, or whose net has no other pin, has no wire
# and so no D_NET. These are the CTS dummy loads (clkload*), unused SRAM
# read bits and buffers left without a load. They are counted by class and
# level in the report. Any other unannotated driver fails the run, and the
# search stops at the twentieth because a missing SPEF leaves
# hundreds of thousands.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary"
}

set names {}
set partial_lines {}
set section ""
foreach line [split $annotation \n] {
  if {[string match Found* $line]} {
    set section [lindex $line 2]
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    lappend names [string trim $line]
  } else {
    lappend partial_lines $line
  }
}
if {$partial != 0} {
  puts "Drivers and their loads outside the parasitics, the first lines:"
  puts [join [lrange $partial_lines 0 39] \n]
  fail "$partial drivers with loads outside their parasitics"
}
if {[llength $names] != $unannotated} {
  fail "listed [llength $names] unannotated drivers, counted $unannotated"
}

set classes {}
set loadless {}
set wired {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A top-level input port
    lappend wired $name
    if {[llength $wired] == 20} {
      break
    }
    continue
  }
  set instance [get_cells -of_objects $pin]
  set level top
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      set level $tile
    }
  }
  set stem [regsub {\d+$} [lindex [split [get_name $instance] /] end] {}]
  set net [$pin net]
  if {$net eq "NULL"} {
    dict incr classes [list "open output" $level $stem]
    continue
  }
  set others 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[$iterator next] ne $pin} {
      incr others
    }
  }
  $iterator finish
  if {$others == 0} {
    dict incr classes [list "no load on net" $level $stem]
    lappend loadless "$name ([get_property $instance ref_name])"
  } else {
    lappend wired $name
    if {[llength $wired] == 20} {
      break
    }
  }
}
if {[llength $wired] > 0} {
  puts "Drivers with loads but no parasitics, the first [llength $wired]:"
  foreach name $wired {
    puts "  $name"
  }
  fail "drivers with loads but no parasitics among $unannotated unannotated"
}

# Port budget reference in the top
# FLAT_CORRUPT=tile-reference leaves the tile copies' registers in the
# choice and must fail.
set corrupt [expr {[info exists ::env(FLAT_CORRUPT)] ? $::env(FLAT_CORRUPT) : ""}]
if {$corrupt ni {"" tile-reference}} {
  fail "unknown FLAT_CORRUPT $corrupt"
}
if {$corrupt eq ""} {
  trace add execution source leave keep_reference_in_top
} else {
  puts "FLAT_CORRUPT=$corrupt: port budget references taken over both levels"
}
set references [read_top_constraints $mode]
foreach reference $references {
  set label [join [lrange [split $reference ,] 1 end] ,]
  if {[in_tile $label] ne ""} {
    fail "port budget reference inside a tile copy: $label"
  }
}

# Figures
# The timer's own units are seconds; the libraries' user unit is ps.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Paths between flops are free of the port budgets' reference and are given
# apart.
proc worst_between_flops {side} {
  set ends [find_timing_paths -path_delay $side -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $side path between flops"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set flop_setup [worst_between_flops max]
set flop_hold [worst_between_flops min]
set report [open $::env(REPORT) w]
puts $report "Flat timing, $mode mode, $corner corner"
puts $report "Tile copies: [join $tiles { }]"
puts $report "Netlists: $top_out/layout/final.v, $tile_out/layout/final.v"
puts $report "Parasitics: $top_out/parasitics/$corner_tag.spef, $tile_out/parasitics/$corner_tag.spef on each copy"
puts $report ""
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold $hold_total]
puts $report [format "between flops: setup WNS %.1f ps, hold WNS %.1f ps" $flop_setup $flop_hold]
puts $report "Port budget references:"
foreach reference $references {
  puts $report "  [join [split $reference ,] {: }]"
}
puts $report ""
puts $report "Worst paths, three for each path group, by slack"
close $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format summary >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format summary >> $::env(REPORT)

set report [open $::env(REPORT) a]
puts $report ""
puts $report "Drivers without a wire: $unannotated, all open or loadless"
puts $report [format "  %-15s  %-8s  %-10s  %s" class level cell count]
foreach key [lsort [dict keys $classes]] {
  lassign $key class level stem
  puts $report [format "  %-15s  %-8s  %-10s  %d" $class $level $stem [dict get $classes $key]]
}
puts $report "Loadless drivers:"
foreach line $loadless {
  puts $report "  $line"
}
puts $report ""
puts $report "Run time [expr {[clock seconds] - $start}] s"
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -format full_clock_expanded >> $::env(REPORT)
report_checks -path_delay min -format full_clock_expanded >> $::env(REPORT)

puts [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d s" \
  $mode $corner $setup $setup_total $hold $hold_total [expr {[clock seconds] - $start}]]
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at $corner"
}
puts "pass: flat timing $mode $corner"
exit 0
