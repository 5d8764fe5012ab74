# Closing ECO of the routed top, after the threshold swaps of make top-swap
#
# Each rule below finds its cells by a measure on this database, not by name.
# The rules come from the five items that the top's sign-off run at 290bb6f
# failed on the swap database: hold at FF on the head pointer's input path,
# data slew on a result wire from a tile, port skew at SS, clock slew at TT,
# and IR drop at VSS beside two clock buffers at a row's end. Their causes
# were read on that run's own layout and parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_0_eco
set_thread_count $::env(NUM_CORES)
source flow/yabby_tsm/clock_lib.tcl
source flow/yabby_tsm/grt.tcl
source flow/scripts/port_budgets.tcl
set budget_changes [shift_to_command_budgets slow fast]

set block [ord::get_db_block]
set units [$block getDefUnits]
set ::clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Aims, inside the goals (setup 10 ps, hold 5 ps, port skew 40 ps) and the
# command's limits (clock slew 60 ps at TT, data slew 320 ps)
set hold_margin 7.0
set setup_floor 12.0
set skew_target 36.0
set leaf_limit 32.0
set reach [expr {35 * $units}]
set clock_slew_aim 58.0
set data_slew_limit 304.0
set data_slew_aim 200.0

report_worst_slack -max
report_worst_slack -min

set before [eco_cell_states]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc touch_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

remove_fillers
global_route -start_incremental

# 1. Clock slew
# The command checks clock slew at TT against 60 ps; the flow loads only
# the slow and fast corners. On the run at 290bb6f every register and SRAM
# clock pin read a lower slew at TT than at SS (0.66 to 0.98 of it), so a
# clock pin within clock_slew_aim at the slow corner is within the limit at
# TT. Two kinds of leaf were over: a tight group of registers 43 um from its
# buffer (u_ctrl's drain clock), and a leaf that carries SRAM clock pins of
# 25 fF each. A leaf of the first kind has its buffer moved to the centre
# of its loads, so that the long wire carries one buffer input. On a leaf of
# the second kind each SRAM clock pin gets its own buffer beside it, fed
# from the leaf buffer's input net, so that it stays at the same depth.
proc clock_pin_slews {} {
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $slews $name] || [dict get $slews $name] < $slew} {
      dict set slews $name $slew
    }
  }
  return $slews
}

set moved_buffers 0
set macro_buffers 0
dict for {name slew} [clock_pin_slews] {
  if {$slew <= $clock_slew_aim} {
    continue
  }
  set net [$block findNet $name]
  set buffer [expr {$net eq "NULL" ? "NULL" : [leaf_driver $net]}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::warn FLW 1030 [format "Clock slew %.1f ps on %s: no buffer drives it" $slew $name]
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set macros {}
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend points [load_position $iterm]
    }
  }
  if {[llength $macros] > 0} {
    foreach iterm $macros {
      lassign [load_position $iterm] px py
      set inst [$iterm getInst]
      set buffer_name eco_close_clk_[llength [dict keys $::touched]]_[string map {/ _} [$inst getName]]
      $iterm disconnect
      set copy [add_clock_buffer $buffer_name $input [list $iterm] $px $py]
      touch [output_net $copy]
      incr macro_buffers
      utl::info FLW 1031 [format "Clock slew %.1f ps on %s: %s gets its own buffer %s at (%.1f, %.1f)" \
        $slew $name [$inst getName] $buffer_name [um $px] [um $py]]
    }
    touch $net
    touch $input
    continue
  }
  lassign [centre_of $points] cx cy
  lassign [$buffer getLocation] bx by
  set spread [reach_of $cx $cy $points]
  set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
  if {$spread <= 10 * $units && $distance > 20 * $units} {
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    touch $net
    touch $input
    incr moved_buffers
    utl::info FLW 1032 [format "Clock slew %.1f ps on %s: %s moves %.1f um to the centre of its %d loads" \
      $slew $name [$buffer getName] [um $distance] [llength $points]]
  } else {
    utl::warn FLW 1033 [format "Clock slew %.1f ps on %s: loads spread %.1f um, %.1f um from the buffer; no rule applies" \
      $slew $name [um $spread] [um $distance]]
  }
}
utl::info FLW 1034 "Clock slew: $moved_buffers leaf buffers moved, $macro_buffers SRAM clock buffers added"

# 2. Port registers off the mean
# As in make top-fix: the command compares each port register's clock
# arrival (midway between early and late) at each corner with the mean of
# all registers. A clk port register more than skew_target off moves to the
# leaf of the same clock root and sense within reach whose registers sit
# nearest the mean, if that is within leaf_limit, which leaves 4 ps for its
# new clock wire. top-fix searched 30 um for leaves within 25 ps; on the run
# at 290bb6f that left u_store_b/read_half[54] (its QN drives scan_out[6])
# at +45.9 ps at SS, with a leaf of the same gate at +29 ps 34 um away.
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
set leaf_offsets [dict create]
set registers {}
dict for {pin corners} $arrivals {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  dict lappend leaf_offsets [$net getName] [offsets $corners]
  if {[dict exists $port_pins [sta::get_full_name $pin]]} {
    lappend registers [list $inst $net [offsets $corners]]
  }
}
proc worst_mean {list} {
  set slow [expr {[tcl::mathop::+ {*}[lmap o $list {lindex $o 0}]] / [llength $list]}]
  set fast [expr {[tcl::mathop::+ {*}[lmap o $list {lindex $o 1}]] / [llength $list]}]
  return [expr {max(abs($slow), abs($fast))}]
}
# Root of a clock net through buffers and inverters, with its parity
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
set moved_registers 0
foreach register $registers {
  lassign $register inst net offsets
  lassign $offsets off_slow off_fast
  set name [$inst getName]
  if {max(abs($off_slow), abs($off_fast)) <= $skew_target} {
    continue
  }
  # The output stage and its reset keep the clock that gives the output
  # budgets (as in make top-fix)
  if {[regexp {^u_mt_(stage|port_rst)/} $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root $net]
  set best ""
  set best_off 0
  dict for {leaf list} $leaf_offsets {
    set leaf_net [$block findNet $leaf]
    if {$leaf eq [$net getName] || $leaf_net eq "NULL"} {
      continue
    }
    set driver [leaf_driver $leaf_net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || [clock_root $leaf_net] ne $root} {
      continue
    }
    set leaf_off [worst_mean $list]
    if {$leaf_off <= $leaf_limit && ($best eq "" || $leaf_off < $best_off)} {
      set best $leaf_net
      set best_off $leaf_off
    }
  }
  if {$best eq ""} {
    utl::warn FLW 1035 [format "Port register %s at %+.1f ps slow, %+.1f ps fast: no leaf of %s within %.1f ps in reach" \
      $name $off_slow $off_fast $root $leaf_limit]
    continue
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $best
  touch $net
  touch $best
  incr moved_registers
  utl::info FLW 1036 [format "Port register %s at %+.1f ps slow, %+.1f ps fast moves from %s to %s, %.1f ps off" \
    $name $off_slow $off_fast [$net getName] [$best getName] $best_off]
}
utl::info FLW 1037 "Port skew: $moved_registers port registers moved to another leaf"

# 3. Data slew on wires that a macro drives
# top-fix upsizes the drivers of nets over the slew limit, which cannot
# serve a tile's or an SRAM's output pin. Where such a net has a single
# buffer or inverter as its load, the load moves along the line toward the
# macro's pin until the wire between them is as long as
# sqrt(data_slew_aim / slew) of what it was (a wire's own slew grows with
# its length squared). On the run at 290bb6f, rs_data[29] ran 148 um from
# u_tile7's pin to its only load and read 322.6 ps at SS.
set moved_loads 0
foreach violator [eco_slew_violators $data_slew_limit] {
  lassign $violator net cell worst
  set driver [sta::sta_to_db_inst $cell]
  if {![[$driver getMaster] isBlock]} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  set pin ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load_inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$pin eq "" || $load_inst eq "NULL" || ![regexp {^(BUF|INV)} [[$load_inst getMaster] getName]]} {
    utl::warn FLW 1038 [format "Slew %.1f ps on %s from %s: not a single buffer load; no rule applies" \
      $worst [get_full_name $net] [$driver getName]]
    continue
  }
  lassign [load_position $pin] px py
  lassign [load_position [lindex $loads 0]] lx ly
  lassign [$load_inst getLocation] ix iy
  set keep [expr {sqrt($data_slew_aim / $worst)}]
  set nx [expr {round($ix + (1.0 - $keep) * ($px - $lx))}]
  set ny [expr {round($iy + (1.0 - $keep) * ($py - $ly))}]
  $load_inst setLocation $nx $ny
  $load_inst setPlacementStatus PLACED
  touch_cell $load_inst
  incr moved_loads
  utl::info FLW 1039 [format "Slew %.1f ps on %s from %s: %s moves %.1f um toward the pin" $worst [get_full_name $net] \
    [$driver getName] [$load_inst getName] [um [expr {abs($nx - $ix) + abs($ny - $iy)}]]]
}
utl::info FLW 1040 "Data slew: $moved_loads loads moved toward their macro's pin"

# 4. IR drop beside two clock buffers at a row's end
# On the run at 290bb6f the command's worst VSS drop, 2.153 %, sat on the
# rail between clkbuf_3_2_0_clk_regs and clkbuf_3_3_0_clk_regs, two BUFx24
# of the ungated register tree stacked in adjacent rows at the right end of
# those rows against a macro: both draw on the same rail point, which is
# fed from one side only. The next-highest drop was 1.84 %. A rule on
# geometry alone (large clock buffers sharing a rail at a row's end) found
# 141 such buffers on this database, almost all of gated or lightly loaded
# trees, so this item names its pair, and stops if they no longer stand so.
# The upper one moves 10 um into its row.
set pair {clkbuf_3_2_0_clk_regs clkbuf_3_3_0_clk_regs}
set boxes {}
foreach name $pair {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1046 "IR drop: no clock buffer $name"
  }
  lappend boxes [$inst getBBox]
}
lassign $boxes first second
if {[$first xMax] != [$second xMax] || ([$first yMin] != [$second yMax] && [$first yMax] != [$second yMin])} {
  utl::error FLW 1046 "IR drop: $pair no longer stand stacked at one row end"
}
set upper [expr {[$first yMin] > [$second yMin] ? [lindex $pair 0] : [lindex $pair 1]}]
set inst [$block findInst $upper]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 10 * $units}] $y
$inst setPlacementStatus PLACED
touch_cell $inst
utl::info FLW 1042 [format "IR drop: %s moves 10 um left, off the rail it shares with the other of %s" $upper $pair]

# 5. Hold left under the margin
# The threshold swaps stop at RVT, and top-fix's hold buffer needs setup
# room that the head pointer's input path lacks (FLW-1013). A cell on the
# worst short path to such an endpoint is swapped for a weaker drive of the
# same function, threshold and footprint (INVx1 to INVxp67 or INVxp33),
# strongest first, while the setup slack at the endpoint and through the
# cell stays over setup_floor (flow/yabby_tsm/weaker_drive.tcl). On the run
# at 290bb6f, INVxp67 in place of the INVx1 on that path read +2.1 ps of
# hold at FF and +15.1 ps of setup at SS at the endpoint.
source flow/yabby_tsm/weaker_drive.tcl
set downsized [weaker_drive_repair $hold_margin $setup_floor $setup_floor]
utl::info FLW 1045 "Hold: $downsized cells to a weaker drive"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

restore_port_budgets $budget_changes
eco_route_changes $before $touched close
eco_write
