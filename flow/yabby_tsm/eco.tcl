# Routed ECO of the top
#
# Works on the routed database with the flow's extracted parasitics at both
# corners, in functional mode:
#   1. the port stage's clock moves by whole buffers of its chain from the
#      spine, to sit between its slow and fast offsets from the port
#      registers' mean arrival;
#   2. a port register off that mean, or hung far from its leaf buffer with
#      a slow clock edge, moves to the nearest ungated leaf near the mean;
#   3. delay cells go ahead of each endpoint that misses hold in shift mode
#      alone (eco_shift.tcl's list);
#   4. hold and slew are repaired as in the flow;
# then unchanged cells are locked while the new ones are legalised, the
# changed nets lose their wires, and global and detailed routing run
# incrementally before the filler goes back.
# Reads 6_0_eco.odb, .sdc, .spef and 6_0_shift_hold.txt in the ECO
# variant's results folder and writes 6_1_fill.odb and .sdc there, for the
# flow's final report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_0_eco
set_thread_count $::env(NUM_CORES)
source flow/yabby_tsm/clock_lib.tcl
source flow/yabby_tsm/grt.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
report_worst_slack -max
report_worst_slack -min

# Cells as they stand, to find what the ECO adds, resizes or moves
set before [eco_cell_states]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental

# Arrivals in ps at a timing pin: with the slow and the fast corner loaded,
# the latest arrival is the slow corner's and the earliest the fast one's.
proc slow_at {pin} {
  return [get_property $pin arrival_max_rise]
}
proc fast_at {pin} {
  return [get_property $pin arrival_min_rise]
}
proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / max(1, [llength $values])}]
}

# Port registers, {db instance, clock pin}, and their mean arrival at each
# corner
set port_entries {}
foreach cell [port_register_cells] {
  set pin [clock_pin_of $cell]
  if {$pin ne ""} {
    lappend port_entries [list [sta::sta_to_db_inst $cell] $pin]
  }
}
proc port_means {} {
  set slow {}
  set fast {}
  foreach entry $::port_entries {
    lappend slow [slow_at [lindex $entry 1]]
    lappend fast [fast_at [lindex $entry 1]]
  }
  set ::port_mean [list [mean $slow] [mean $fast]]
  utl::info FLW 992 [format "Port registers: %d, mean arrival %.1f ps slow, %.1f ps fast" \
    [llength $slow] {*}$::port_mean]
}
port_means

# Shift-mode hold endpoints, judged before any edit
# An endpoint that misses hold in shift mode alone (its functional slack is
# 5 ps better, or it is untimed there) gets HB4 delay cells ahead of it in
# step 3, about 34 ps each at FF, until the shortfall to the 10 ps margin is
# covered. The others are left to the functional hold repair.
set shift_only {}
set hold_list [open $::env(RESULTS_DIR)/6_0_shift_hold.txt]
foreach line [split [read $hold_list] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name shift_slack
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 978 "Shift hold list: no pin $name"
  }
  set paths [find_timing_paths -path_delay min -to $pin]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $shift_slack + 5.0} {
    lappend shift_only [list $name $shift_slack]
  }
}
close $hold_list

# 1. Port stage
set stage_pins {}
foreach cell [concat [get_cells u_mt_stage/*] [get_cells u_mt_port_rst/*]] {
  set pin [clock_pin_of $cell]
  if {$pin ne "" && ![string match ICG* [get_property $cell ref_name]]} {
    lappend stage_pins $pin
  }
}
proc stage_offsets {} {
  set slow {}
  set fast {}
  foreach pin $::stage_pins {
    lappend slow [slow_at $pin]
    lappend fast [fast_at $pin]
  }
  return [list [expr {[mean $slow] - [lindex $::port_mean 0]}] [expr {[mean $fast] - [lindex $::port_mean 1]}]]
}
set chain {}
for {set n 0} {[$block findInst port_stage_clock_$n] ne "NULL"} {incr n} {
  lappend chain [$block findInst port_stage_clock_$n]
}
lassign [stage_offsets] stage_slow stage_fast
utl::info FLW 993 [format "Port stage: %d registers at %+.1f ps slow, %+.1f ps fast from the mean, %d chain buffers" \
  [llength $stage_pins] $stage_slow $stage_fast [llength $chain]]
if {[llength $chain] >= 2} {
  set last [expr {[llength $chain] - 1}]
  set first_pin [get_pins port_stage_clock_0/A]
  set last_pin [get_pins port_stage_clock_$last/A]
  set step_slow [expr {([slow_at $first_pin] - [slow_at $last_pin]) / $last}]
  set step_fast [expr {([fast_at $first_pin] - [fast_at $last_pin]) / $last}]
  # n > 0 removes n buffers next to the spine, n < 0 adds them there. The
  # stage's registers are a third of the port registers, so the mean moves
  # with them: each n is judged by the worst port register's offset from
  # the mean it gives, at either corner.
  set stage_names [dict create]
  foreach pin $stage_pins {
    dict set stage_names [get_full_name $pin] 1
  }
  set arrivals {}
  set moving 0
  foreach entry $port_entries {
    set pin [lindex $entry 1]
    set in_stage [dict exists $stage_names [get_full_name $pin]]
    incr moving $in_stage
    lappend arrivals [list [slow_at $pin] [fast_at $pin] $in_stage]
  }
  proc worst_offset {arrivals moving n steps} {
    set worst 0.0
    foreach c {0 1} {
      set shift [expr {$n * [lindex $steps $c]}]
      set mean_now [expr {[lindex $::port_mean $c] - $shift * $moving / double([llength $arrivals])}]
      foreach a $arrivals {
        set value [expr {[lindex $a $c] - ([lindex $a 2] ? $shift : 0.0)}]
        set worst [expr {max($worst, abs($value - $mean_now))}]
      }
    }
    return $worst
  }
  set steps [list $step_slow $step_fast]
  set best 0
  set best_cost [worst_offset $arrivals $moving 0 $steps]
  utl::info FLW 994 [format "Port stage: worst port register %.1f ps from the mean as it stands" $best_cost]
  for {set n -4} {$n <= $last} {incr n} {
    set cost [worst_offset $arrivals $moving $n $steps]
    if {$cost < $best_cost - 2.0} {
      set best $n
      set best_cost $cost
    }
  }
  utl::info FLW 994 [format "Port stage: %.1f ps slow, %.1f ps fast a buffer; %+d buffers, worst port register then %.1f ps" \
    $step_slow $step_fast [expr {-$best}] $best_cost]
  for {set i 0} {$i < $best} {incr i} {
    set inst [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    touch $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  for {set i 0} {$i > $best} {incr i -1} {
    set inst [lindex $chain end]
    set pin [$inst findITerm A]
    set input [$pin getNet]
    set new [add_clock_buffer port_stage_clock_[llength $chain] $input [list $pin] {*}[$inst getLocation]]
    touch $input
    lappend chain $new
  }
  port_means
  lassign [stage_offsets] stage_slow stage_fast
  utl::info FLW 993 [format "Port stage: %d registers at %+.1f ps slow, %+.1f ps fast from the mean, %d chain buffers" \
    [llength $stage_pins] $stage_slow $stage_fast [llength $chain]]
}

# 2. Port registers off the mean or far from their leaf
# Sign-off holds each within 44.4 ps of the mean at each corner, and the
# clock edge at 60 ps at TT. A register more than 30 ps off at either
# corner, or more than 30 um from its leaf buffer with over 50 ps of clock
# slew at the slow corner, moves to the nearest ungated leaf within 30 um
# whose registers sit within 25 ps of the mean at both corners.
set checked [dict create]
proc ungated {net} {
  set name [$net getName]
  if {![dict exists $::checked $name]} {
    dict set ::checked $name [ungated_from_port $net clk]
  }
  return [dict get $::checked $name]
}
set stage_nets [dict create]
foreach pin $stage_pins {
  dict set stage_nets [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet] 1
}
set leaf_sums [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref] || [string match fakeram* $ref] || $ref eq "tsm_tile"} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $stage_nets $net] || ![ungated $net]} {
    continue
  }
  set off [list [expr {[slow_at $pin] - [lindex $port_mean 0]}] [expr {[fast_at $pin] - [lindex $port_mean 1]}]]
  dict lappend leaf_sums $net $off
}
# Port registers by unit, for the log
set units_seen [dict create]
foreach entry $port_entries {
  set pin [lindex $entry 1]
  set unit [lindex [split [get_full_name $pin] /] 0]
  dict lappend units_seen $unit [list [expr {[slow_at $pin] - [lindex $port_mean 0]}] \
    [expr {[fast_at $pin] - [lindex $port_mean 1]}]]
}
dict for {unit offsets} $units_seen {
  set slow [lmap off $offsets {lindex $off 0}]
  set fast [lmap off $offsets {lindex $off 1}]
  utl::info FLW 979 [format "Port registers of %s: %d, slow %+.1f to %+.1f ps, fast %+.1f to %+.1f ps" $unit \
    [llength $offsets] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
set targets {}
dict for {net offsets} $leaf_sums {
  set slow [mean [lmap off $offsets {lindex $off 0}]]
  set fast [mean [lmap off $offsets {lindex $off 1}]]
  set driver [leaf_driver $net]
  if {abs($slow) <= 25.0 && abs($fast) <= 25.0 && $driver ne "NULL"
      && [string match BUF* [[$driver getMaster] getName]]} {
    lappend targets [concat [$driver getLocation] [list $net]]
  }
}
set moved 0
set stayed 0
foreach entry $port_entries {
  lassign $entry inst pin
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $stage_nets $net] || ![ungated $net]} {
    continue
  }
  set off_slow [expr {[slow_at $pin] - [lindex $port_mean 0]}]
  set off_fast [expr {[fast_at $pin] - [lindex $port_mean 1]}]
  lassign [$inst getLocation] x y
  set driver [leaf_driver $net]
  set far 0
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] driver_x driver_y
    set far [expr {abs($driver_x - $x) + abs($driver_y - $y) > 30 * $units
      && [get_property $pin slew_max_rise] > 50.0}]
  }
  if {max(abs($off_slow), abs($off_fast)) <= 30.0 && !$far} {
    continue
  }
  set best ""
  set best_distance 0
  foreach target $targets {
    lassign $target leaf_x leaf_y leaf_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_net ne $net && ($best eq "" || $distance < $best_distance)} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > 30 * $units} {
    utl::warn FLW 995 [format "Port register %s stays at %+.1f ps slow, %+.1f ps fast: no leaf near the mean within 30 um" \
      [$inst getName] $off_slow $off_fast]
    incr stayed
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best
  touch $net
  touch $best
  incr moved
  utl::info FLW 996 [format "Port register %s at %+.1f ps slow, %+.1f ps fast moves to %s, %.1f um away" \
    [$inst getName] $off_slow $off_fast [$best getName] [expr {double($best_distance) / $units}]]
}
utl::info FLW 997 "Port registers: $moved moved, $stayed left"

# 3. Shift-mode hold
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
set inserted 0
foreach entry $shift_only {
  lassign $entry name shift_slack
  set pin [get_pins $name]
  set count [expr {int(ceil((10.0 - $shift_slack) / 34.0))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_R \
      -buffer_name eco_shift_hold_$inserted -net_name eco_shift_hold_net_$inserted
    incr inserted
  }
  utl::info FLW 998 [format "Shift hold %.1f ps at %s: %d delay cells" $shift_slack $name $count]
}

# 4. Hold and slew, as in the flow
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
set_dont_use $delay_cells
repair_design -slew_margin $::env(SLEW_MARGIN)

# New and resized cells are legalised around the locked others
set changed [eco_legalize $before]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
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
utl::info FLW 999 "[llength $changed] cells added or changed, $wires nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
