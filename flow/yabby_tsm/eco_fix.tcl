# Routed clock, slew and timing ECO of the top, after the threshold swaps

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_0_eco
set_thread_count $::env(NUM_CORES)
source flow/yabby_tsm/clock_lib.tcl
source flow/yabby_tsm/grt.tcl

# Port budgets at the command's references
source flow/scripts/port_budgets.tcl
set budget_changes [shift_to_command_budgets slow fast]

set block [ord::get_db_block]
set units [$block getDefUnits]
set ::clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Margins over the goals (setup 10 ps, hold 5 ps, port skew 40 ps) for
# the noise of a rebuild, which moved figures by up to 2.2 ps
set skew_target 36.0
set leaf_target 25.0
set reach [expr {30 * $units}]
set hold_margin 8.0
set setup_margin 13.0

report_worst_slack -max
report_worst_slack -min

set before [eco_cell_states]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental

# Port registers off the mean
# The command counts the registers on any port's paths, scan and reset
# ports included, and compares each clock pin's arrival (midway between
# early and late) at each corner with the mean of all registers. A clk
# register more than skew_target off at either corner moves to the leaf
# within reach that comes from the same clock gate (or the port) with the
# same sense and sits nearest the mean, if within leaf_target. The port
# stage keeps the clock that the tree step gave it for the output budgets.
lassign [::clock_arrival::measure clk] clock_name arrivals means
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set port_pins [dict create]
foreach cell [concat [get_fanout -from $ports -endpoints_only -only_cells] [get_fanin -to $ports -startpoints_only -only_cells]] {
  set pin [clock_pin_of $cell]
  if {$pin ne ""} {
    dict set port_pins [get_full_name $pin] 1
  }
}
proc offsets {corners} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $::means $corner]}]]
  }
  return $offsets
}

# Leaves and the offsets of their registers
set leaf_offsets [dict create]
set registers {}
dict for {pin corners} $arrivals {
  set name [sta::get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict lappend leaf_offsets [$net getName] [offsets $corners]
  if {[dict exists $port_pins $name]} {
    lappend registers [list $inst $net [offsets $corners]]
  }
}
proc mean_offsets {list} {
  set slow [expr {[tcl::mathop::+ {*}[lmap o $list {lindex $o 0}]] / [llength $list]}]
  set fast [expr {[tcl::mathop::+ {*}[lmap o $list {lindex $o 1}]] / [llength $list]}]
  return [list $slow $fast]
}

# Root of a clock net through buffers and inverters, as instance/parity or
# port/parity
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return "[expr {[llength $bterms] ? [[lindex $bterms 0] getName] : {none}}]/[expr {$inversions % 2}]"
    }
    set cell [[$driver getMaster] getName]
    if {[string match INV* $cell] || [string match CKINV* $cell]} {
      incr inversions
    } elseif {!([string match BUF* $cell] || [string match CKBUF* $cell] || [string match HB* $cell])} {
      return "[$driver getName]/[expr {$inversions % 2}]"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "[$driver getName]/open"
    }
  }
  return "deep/0"
}
set roots [dict create]
proc root_of {net} {
  set name [$net getName]
  if {![dict exists $::roots $name]} {
    dict set ::roots $name [clock_root $net]
  }
  return [dict get $::roots $name]
}

# Other leaf of the same root nearest the mean within the reach, or none
# within leaf_target
proc leaf_near_mean {inst net limit} {
  lassign [$inst getLocation] x y
  set root [root_of $net]
  set best ""
  set best_off 0
  dict for {leaf list} $::leaf_offsets {
    set leaf_net [$::block findNet $leaf]
    if {$leaf eq [$net getName] || $leaf_net eq "NULL"} {
      continue
    }
    set driver [leaf_driver $leaf_net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $limit || [root_of $leaf_net] ne $root} {
      continue
    }
    lassign [mean_offsets $list] leaf_slow leaf_fast
    set leaf_off [expr {max(abs($leaf_slow), abs($leaf_fast))}]
    if {$leaf_off <= $::leaf_target && ($best eq "" || $leaf_off < $best_off)} {
      set best $leaf_net
      set best_off $leaf_off
    }
  }
  return [list $best $best_off]
}

# Only leaves within 30 um
# In a trial with a second reach of 60 um the reset synchronizer moved to a
# leaf whose registers sat 21 ps off the mean and came out 47 ps late at FF,
# because its new clock wire is not in the leaf's arrivals.
set moved 0
set moved_insts [dict create]
set stayed {}
foreach register $registers {
  lassign $register inst net offsets
  set name [$inst getName]
  lassign $offsets off_slow off_fast
  if {max(abs($off_slow), abs($off_fast)) <= $skew_target || [regexp {^u_mt_(stage|port_rst)/} $name]
      || [dict exists $moved_insts $name]} {
    continue
  }
  lassign [leaf_near_mean $inst $net $reach] best best_off
  set root [root_of $net]
  if {$best eq ""} {
    utl::info FLW 974 [format "Port register %s at %+.1f ps slow, %+.1f ps fast: no leaf of %s near the mean within reach" \
      $name $off_slow $off_fast $root]
    lappend stayed $inst
    continue
  }
  # Up to eight registers of the same module on the leaf move together to
  # keep the skew between them. Moving two reset synchronizer stages without
  # the middle one cost 80 ps of hold.
  set module [string range $name 0 [expr {[string last / $name] - 1}]]
  set group {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    set other_name [$other getName]
    if {[$iterm isInputSignal] && [[$other getMaster] isSequential] && ![dict exists $moved_insts $other_name]
        && [string range $other_name 0 [expr {[string last / $other_name] - 1}]] eq $module} {
      lappend group $iterm
    }
  }
  if {[llength $group] > 8} {
    set group [list [$inst findITerm CLK]]
  }
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $best
    dict set moved_insts [[$iterm getInst] getName] 1
  }
  touch $net
  touch $best
  incr moved
  utl::info FLW 975 [format "Port register %s at %+.1f ps slow, %+.1f ps fast moves from %s to %s (%s), %.1f ps off, with %d of its module" \
    $name $off_slow $off_fast [$net getName] [$best getName] $root $best_off [expr {[llength $group] - 1}]]
}
utl::info FLW 976 "Port registers off the mean: $moved moved, [llength $stayed] without a leaf near the mean"

# Offsets of the named registers' clock pins, read again
proc register_offsets {insts} {
  lassign [::clock_arrival::measure clk] name arrivals means
  set ::means $means
  set found [dict create]
  dict for {pin corners} $arrivals {
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [offsets $corners]
  }
  set offsets [dict create]
  foreach inst $insts {
    dict set offsets [$inst getName] [dict get $found [$inst getName]]
  }
  return $offsets
}

# Late registers behind a clock gate
# A gated leaf has no other leaf to move to. Where every port register
# behind the gate would stay within skew_target, the gate's clock input
# moves ahead of the buffer that drives it, which takes its whole tree one
# buffer delay earlier (two buffers at most).
proc gate_of {net} {
  set root [root_of $net]
  set name [string range $root 0 [expr {[string last / $root] - 1}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    return "NULL"
  }
  return $inst
}
set offsets [register_offsets $stayed]
set gates [dict create]
foreach inst $stayed {
  lassign [dict get $offsets [$inst getName]] off_slow off_fast
  set gate [gate_of [[$inst findITerm CLK] getNet]]
  if {max($off_slow, $off_fast) > $skew_target && $gate ne "NULL"} {
    dict set gates [$gate getName] $gate
  }
}
dict for {gate_name gate} $gates {
  set behind {}
  foreach register $registers {
    set inst [lindex $register 0]
    if {[gate_of [[$inst findITerm CLK] getNet]] eq $gate} {
      lappend behind $inst
    }
  }
  for {set level 0} {$level < 2} {incr level} {
    set offsets [register_offsets $behind]
    set late [tcl::mathfunc::max {*}[lmap {name o} $offsets {tcl::mathfunc::max {*}$o}]]
    if {$late <= $skew_target} {
      break
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      utl::info FLW 978 "Clock gate $gate_name: no buffer ahead of it to skip"
      break
    }
    set earlier [[$driver findITerm A] getNet]
    set input [get_pins [$driver getName]/A]
    set output [get_pins [$driver getName]/Y]
    set delay_slow [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set delay_fast [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set early [tcl::mathfunc::min {*}[lmap {name o} $offsets {expr {min([lindex $o 0] - $delay_slow, [lindex $o 1] - $delay_fast)}}]]
    if {$early < -$skew_target} {
      utl::info FLW 978 [format "Clock gate %s stays: skipping %s would put a port register %.1f ps early" $gate_name [$driver getName] $early]
      break
    }
    $clock_pin disconnect
    $clock_pin connect $earlier
    touch $net
    touch $earlier
    utl::info FLW 978 [format "Clock gate %s moves ahead of %s (%.1f ps slow, %.1f ps fast); its latest port register was %+.1f ps" \
      $gate_name [$driver getName] $delay_slow $delay_fast $late]
  }
}

# Early registers without a leaf near the mean
# They get their own clock buffers, fed from their leaf and placed among
# them, up to three in a row until they sit within half of skew_target of
# the mean.
set offsets [register_offsets $stayed]
set early_groups [dict create]
foreach inst $stayed {
  lassign [dict get $offsets [$inst getName]] off_slow off_fast
  if {min($off_slow, $off_fast) < -$skew_target && max($off_slow, $off_fast) < $skew_target / 2} {
    dict lappend early_groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set delayed 0
dict for {leaf insts} $early_groups {
  set leaf_net [$block findNet $leaf]
  set iterms {}
  set x 0
  set y 0
  foreach inst $insts {
    lappend iterms [$inst findITerm CLK]
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  touch $leaf_net
  set first [add_clock_buffer eco_clock_delay_${delayed}_0 $leaf_net $iterms $x $y]
  touch [output_net $first]
  for {set count 1} {$count <= 3} {incr count} {
    set offsets [register_offsets $insts]
    set early [tcl::mathfunc::min {*}[lmap {name o} $offsets {tcl::mathfunc::min {*}$o}]]
    if {$early >= -$skew_target / 2 || $count == 3} {
      break
    }
    set input [$first findITerm A]
    $input disconnect
    set first [add_clock_buffer eco_clock_delay_${delayed}_$count $leaf_net [list $input] $x $y]
    touch [output_net $first]
  }
  utl::info FLW 979 [format "%d early port registers of %s on %d clock buffers of their own, earliest now %+.1f ps" \
    [llength $insts] $leaf $count $early]
  incr delayed
}

# Leaves that now reach too far
set clock_nets {}
foreach name [dict keys $touched] {
  lappend clock_nets [$block findNet $name]
}
if {[llength $clock_nets] > 0} {
  set split [split_long_leaves 50 $clock_nets]
  utl::info FLW 977 "$split clock buffers added on leaves that reach over 50 um"
}

# Slew, hold and setup
# The flow's slew repair reads wire load models on a routed database
# (EST-0027), not the SPEF. In a trial it put 45 buffers on long result
# wires that then read up to 700 ps of slew once routed, so the drivers
# over the limit in the SPEF are upsized instead. The timing repairs also
# see the new nets without wires.
eco_upsize_slew_drivers 304.0
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold left under the margin
# The repair gives up on an endpoint whose estimated setup slack would fall
# under the setup margin (in a trial the head pointer's input path from
# mt_ready stayed at -5.0 ps of hold at FF). Such an endpoint gets one SLVT
# buffer ahead of its pin where the SPEF setup slack keeps 12 ps over the
# setup goal. On the top signed off at ea52a77 a BUFx2 there cost 12.3 ps
# of setup at SS and gave 8.0 ps of hold at FF in SLVT (17.8 and 9.4 ps in
# LVT). The threshold swaps of the next stage trim it.
set inserted 0
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set hold [get_property $path slack]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < 22.0} {
    utl::info FLW 1013 [format "Hold %.1f ps at %s stays: setup %s ps leaves no room" $hold [get_full_name $pin] $setup]
    continue
  }
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name eco_hold_$inserted \
    -net_name eco_hold_${inserted}_net
  incr inserted
  set pin [get_pins [get_full_name $pin]]
  utl::info FLW 1014 [format "Hold %.1f ps at %s: a buffer ahead of it, now hold %.1f ps, setup %.1f ps" $hold \
    [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
}
utl::info FLW 1015 "$inserted hold buffers ahead of endpoints"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

restore_port_budgets $budget_changes
eco_route_changes $before $touched fix
eco_write
