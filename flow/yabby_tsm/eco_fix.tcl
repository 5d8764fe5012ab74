# Routed clock and hold ECO of the top, after the threshold-swap ECO
#
# The fifth pass's whole sign-off run on the threshold-swap variant (vt)
# left four checks open with small misses, each traced there to a few
# named objects:
#   1. port skew at SS: u_feeder_a/fifo_count[0], fifo_count[1] and
#      syncing sit 63 ps before the mean on leaf_36, a leaf of three
#      registers and a dummy load (and see item 5);
#   2. clock slew at TT: u_feeder_a/beat_ready and u_a_port_rst/rst_n_local
#      hang on leaf_51 at the end of a 100 um wire (82 ps of slew), and
#      nine registers of leaf_37 (u_feeder_a's window
#      number and u_ctrl/b_discard), a leaf that also clocks three SRAMs,
#      see up to 75 ps;
#   3. slew at SS: u_collect/place9426 (BUFx2) drives a 148 um wire, 325 ps
#      at its load against 320;
#   4. hold at FF: u_ctrl/drain_window[7] (-4.5 ps) and u_mt_stage/head
#      from mt_ready (-3.0 ps);
#   5. port skew at SS, found by counting every port as sign-off does:
#      u_egress/spare_valid 47 ps early, u_egress/spare_data[17] and
#      u_feeder_b/cov_low[96] 53 and 45 ps late.
# The edits:
#   1 and 2. The five port registers move to a new two-buffer branch fed
#      from leaf_36 and placed between them: two clock-buffer delays after
#      leaf_36, which puts the early three near the mean and takes the late
#      two off the long wire. The nine registers of leaf_37 move to a new
#      buffer fed from leaf_37 beside them, which also delays their launch
#      into u_ctrl's drain window (the hold miss of item 4).
#   5. Port registers more than 42 ps off the mean move to a nearby leaf
#      of the same clock gate near the mean, and the spare buffer's clock
#      gate moves one delay buffer earlier.
#   3. place9426 becomes BUFx4 (same threshold flavour).
#   4. Hold: a buffer ahead of the head pointer, then the flow's repair at
#      both corners, delay cells allowed.
# Then unchanged cells are locked while the new and resized ones are
# legalised, the changed nets lose their wires, and global and detailed
# routing run incrementally before the filler goes back.
#
# Reads 6_0_eco.odb, .sdc and .spef in the fix variant's results folder
# (the vt variant's final database) and writes 6_1_fill.odb and .sdc there,
# for the flow's final report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/eco_lib.tcl
eco_load_routed 6_0_eco
set_thread_count $::env(NUM_CORES)
source flow/yabby_tsm/clock_lib.tcl
source flow/yabby_tsm/grt.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Names are given as the timer prints them; the database keeps brackets
# escaped
proc inst_of {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name"
  }
  return $inst
}
proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO: no net $name"
  }
  return $net
}

# Clock pin arrivals in ps against the port registers' mean at the slow
# and the fast corner, for the log
set port_cells [port_register_cells]
proc port_offsets {names} {
  set slow {}
  set fast {}
  foreach cell $::port_cells {
    set pin [clock_pin_of $cell]
    if {$pin eq "" || [string match u_ring/* [get_full_name $cell]]} {
      continue
    }
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  set mean_slow [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  set mean_fast [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
  foreach name $names {
    set pin [get_pins $name/CLK]
    utl::info FLW 962 [format "Clock at %s: %+.1f ps slow, %+.1f ps fast from the port registers' mean, slew %.1f ps slow" \
      $name [expr {[get_property $pin arrival_max_rise] - $mean_slow}] \
      [expr {[get_property $pin arrival_min_rise] - $mean_fast}] [get_property $pin slew_max_rise]]
  }
}

set group_ports [list {u_feeder_a/fifo_count[0]$_SDFF_PN0_} {u_feeder_a/fifo_count[1]$_SDFF_PN0_} \
  {u_feeder_a/syncing$_SDFFE_PN1P_} {u_feeder_a/beat_ready$_SDFF_PN0_} {u_a_port_rst/rst_n_local$_DFF_P_}]
set group_window {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend group_window "u_feeder_a/window_number\[$bit\]\$_DFFE_PP_"
}
lappend group_window {u_ctrl/b_discard$_SDFF_PP0_}

report_worst_slack -max
report_worst_slack -min
port_offsets [concat $group_ports $group_window]
foreach name {u_ctrl/drain_window[7]$_DFF_P_/D u_mt_stage/head$_SDFFE_PN0P_/D} {
  set pin [get_pins $name]
  utl::info FLW 963 [format "Slack at %s: setup %.1f ps, hold %.1f ps" $name \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

set before [eco_cell_states]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental

# Registers' clock pins, checked to hang on the leaf named
proc clock_iterms {names leaf} {
  set iterms {}
  foreach name $names {
    set iterm [[inst_of $name] findITerm CLK]
    if {[$iterm getNet] ne [net_of $leaf]} {
      utl::error FLW 964 "ECO: $name is clocked by [[$iterm getNet] getName], not $leaf"
    }
    lappend iterms $iterm
  }
  return $iterms
}
proc centre_of_insts {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [[inst_of $name] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# 1 and 2. Port registers of leaf_36 and leaf_51
set leaf_36 clknet_leaf_36_clk_regs
set leaf_51 clknet_leaf_51_clk_regs
set iterms [concat [clock_iterms [lrange $group_ports 0 2] $leaf_36] [clock_iterms [lrange $group_ports 3 4] $leaf_51]]
foreach iterm $iterms {
  $iterm disconnect
}
lassign [[inst_of clkbuf_leaf_36_clk_regs] getLocation] x0 y0
lassign [centre_of_insts $group_ports] x1 y1
# The first buffer halfway from leaf_36's buffer to the second
set first [add_clock_buffer eco_clock_0 [net_of $leaf_36] {} [expr {($x0 + $x1) / 2}] $y1]
set second [add_clock_buffer eco_clock_1 [output_net $first] $iterms $x1 $y1]
touch [net_of $leaf_36]
touch [net_of $leaf_51]
touch [output_net $first]
touch [output_net $second]

# 2. The nine registers of leaf_37
set leaf_37 clknet_leaf_37_clk_regs
set iterms [clock_iterms $group_window $leaf_37]
foreach iterm $iterms {
  $iterm disconnect
}
lassign [centre_of_insts $group_window] x2 y2
set third [add_clock_buffer eco_clock_2 [net_of $leaf_37] $iterms $x2 $y2]
touch [net_of $leaf_37]
touch [output_net $third]
foreach name {eco_clock_0 eco_clock_1 eco_clock_2} {
  lassign [[inst_of $name] getLocation] x y
  utl::info FLW 965 [format "Clock buffer %s at (%.1f, %.1f) um" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# 2b. Other port registers off the mean
# Sign-off counts as port registers those on the paths of every port,
# scan and reset ports included, and holds each within 44.4 ps of their mean
# clock arrival at each corner; its run on the vt variant found, besides the
# two above, u_egress/spare_valid 47 ps early and u_egress/spare_data[17]
# and u_feeder_b/cov_low[96] 53 and 45 ps late at SS. Any such register,
# clocked by clk, more than 42 ps off at either corner as read here, moves
# to the nearest leaf within 30 um that comes from the same clock gate (or
# the port) with the same sense, and whose registers sit within 38 ps of
# the mean at both corners. The port stage (u_mt_stage, u_mt_port_rst)
# stays on its own clock, which the tree step set apart from the mean on
# purpose for the output budgets (33 ps early at SS in sign-off's run, 40 ps
# as read here; a first run of this step moved it and lost 20 ps of output
# setup and 20 ps of hold at the head pointer).
set clk_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clk_pins [get_full_name $pin] $pin
}
set all_ports [concat [all_inputs -no_clocks] [all_outputs]]
set port_pins [dict create]
foreach cell [concat [get_fanout -from $all_ports -endpoints_only -only_cells] \
    [get_fanin -to $all_ports -startpoints_only -only_cells]] {
  set pin [clock_pin_of $cell]
  if {$pin ne "" && [dict exists $clk_pins [get_full_name $pin]]} {
    dict set port_pins [get_full_name $pin] $pin
  }
}
set slow {}
set fast {}
dict for {name pin} $port_pins {
  lappend slow [get_property $pin arrival_max_rise]
  lappend fast [get_property $pin arrival_min_rise]
}
set port_mean [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
utl::info FLW 973 [format "Port registers as sign-off counts them: %d, mean arrival %.1f ps slow, %.1f ps fast" \
  [dict size $port_pins] {*}$port_mean]

# The driver that a clock net comes from through buffers and inverters,
# with the number of inversions: "instance/parity" or "port/parity"
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return "[expr {[llength $bterms] ? [[lindex $bterms 0] getName] : {none}}]/[expr {$inversions % 2}]"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match INV* $cell] || [string match CKINV* $cell]} {
      incr inversions
    } elseif {!([string match BUF* $cell] || [string match CKBUF* $cell] || [string match HB* $cell])} {
      return "[$inst getName]/[expr {$inversions % 2}]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "[$inst getName]/open"
    }
  }
  return "deep/0"
}

# Leaves: offsets of their registers from the mean, root and driver
set leaf_offsets [dict create]
dict for {name pin} $clk_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set ref [[$inst getMaster] getName]
  if {[string match ICG* $ref] || [string match fakeram* $ref] || $ref eq "tsm_tile"} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  dict lappend leaf_offsets [$net getName] [list [expr {[get_property $pin arrival_max_rise] - [lindex $port_mean 0]}] \
    [expr {[get_property $pin arrival_min_rise] - [lindex $port_mean 1]}]]
}
set named [dict create]
foreach name [concat $group_ports $group_window] {
  dict set named $name 1
}
set leaf_roots [dict create]
proc root_of {name} {
  if {![dict exists $::leaf_roots $name]} {
    dict set ::leaf_roots $name [clock_root [net_of $name]]
  }
  return [dict get $::leaf_roots $name]
}
set moved 0
dict for {name pin} $port_pins {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set off_slow [expr {[get_property $pin arrival_max_rise] - [lindex $port_mean 0]}]
  set off_fast [expr {[get_property $pin arrival_min_rise] - [lindex $port_mean 1]}]
  if {[dict exists $named $cell_name] || [regexp {^u_mt_(stage|port_rst)/} $cell_name]
      || max(abs($off_slow), abs($off_fast)) <= 42.0} {
    continue
  }
  set inst [inst_of $cell_name]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set root [root_of [$net getName]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {leaf offsets} $leaf_offsets {
    if {$leaf eq [$net getName]} {
      continue
    }
    set driver [leaf_driver [net_of $leaf]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > 30 * $units || ($best ne "" && $distance >= $best_distance)} {
      continue
    }
    set leaf_slow [expr {[tcl::mathop::+ {*}[lmap o $offsets {lindex $o 0}]] / [llength $offsets]}]
    set leaf_fast [expr {[tcl::mathop::+ {*}[lmap o $offsets {lindex $o 1}]] / [llength $offsets]}]
    if {abs($leaf_slow) > 38.0 || abs($leaf_fast) > 38.0 || [root_of $leaf] ne $root} {
      continue
    }
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::warn FLW 974 [format "Port register %s stays at %+.1f ps slow, %+.1f ps fast: no leaf of %s near the mean within 30 um" \
      $cell_name $off_slow $off_fast $root]
    continue
  }
  $iterm disconnect
  $iterm connect [net_of $best]
  touch $net
  touch [net_of $best]
  incr moved
  utl::info FLW 975 [format "Port register %s at %+.1f ps slow, %+.1f ps fast moves from %s to %s (%s), %.1f um away" \
    $cell_name $off_slow $off_fast [$net getName] $best $root [expr {double($best_distance) / $units}]]
}
utl::info FLW 976 "Other port registers off the mean: $moved moved"

# 2c. The spare buffer's clock gate
# u_egress/spare_data[17] stays 53 ps late at SS: every leaf of the spare
# buffer's gated tree arrives 30 to 63 ps after the mean there. The tree's
# clock gate hangs on the second of two delay buffers that the tree builder
# put ahead of three clock gates (delaybuf_11_clk, delaybuf_12_clk); it moves
# to the net ahead of the second, one buffer earlier, which takes the whole
# gated tree one buffer delay earlier.
set gate [inst_of u_egress/u_spare_gate/u_icg]
set gate_clock [$gate findITerm CLK]
set delay_buffer [inst_of delaybuf_12_clk]
if {[$gate_clock getNet] ne [output_net $delay_buffer]} {
  utl::error FLW 977 "ECO: the spare buffer's clock gate is clocked by [[$gate_clock getNet] getName], not by delaybuf_12_clk"
}
set earlier [[$delay_buffer findITerm A] getNet]
touch [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect $earlier
touch $earlier
utl::info FLW 977 "u_egress/u_spare_gate/u_icg now clocked from [$earlier getName], ahead of delaybuf_12_clk"
port_offsets [list {u_egress/spare_data[17]$_DFF_P_} {u_feeder_b/cov_low[96]$_DFF_P_}]

# 3. The long-wire buffer
set buffer [get_cells u_collect/place9426]
regexp {_ASAP7_75t_(SL|L|R)$} [get_property $buffer ref_name] -> flavour
replace_cell $buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_$flavour] 0]
utl::info FLW 966 "u_collect/place9426 is now BUFx4_ASAP7_75t_$flavour"

# The new nets have no parasitics until they are routed; the timing below
# reads them by pin capacitance alone.
report_worst_slack -max
report_worst_slack -min
port_offsets [concat $group_ports $group_window]

# 4. Hold
# This session holds both corners, so the port budgets count from one
# reference register chosen for both, where sign-off picks one at each
# corner: at the head pointer, from mt_ready, this session read 14 ps more
# setup slack and 14 ps less hold slack than sign-off's run at SS and FF.
# Hold repair therefore keeps 20 ps of setup slack as it reads it.
# The head pointer's input path first. A first run of this ECO left it at
# -4.3 ps of hold at FF with 21.6 ps of setup at SS in sign-off's run, and
# its trials on that routed database, in sessions of one corner like the
# command's, read for one cell more ahead of the pin (setup at SS, hold at
# FF): BUFx2 SLVT +9.3 and +3.7 ps, LVT +3.8 and +5.1 ps, RVT -5.2 and
# +7.3 ps; AOI21xp5 for the gate ahead, +9.7 and -2.5 ps; an RVT flop,
# output setup -31.4 ps. The SLVT buffer goes in, and the nets from
# mt_ready's input buffer to the pin are kept from the flow's repair below:
# in a first run with this buffer the repair, reading the new net by wire
# load model (EST-0027), changed the pin's setup by -5.0 ps and its hold by
# +31.6 ps as it reads them, which no delay on the path gives, so the
# measured figures above would no longer hold.
set hold_margin 6.0
set setup_margin 20.0
set head_d [get_pins {u_mt_stage/head$_SDFFE_PN0P_/D}]
utl::info FLW 967 [format "Head pointer before its buffer: setup %.1f ps, hold %.1f ps" \
  [get_property $head_d slack_max] [get_property $head_d slack_min]]
insert_buffer -load_pins $head_d -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name eco_head_hold -net_name eco_head_hold_net
set head_d [get_pins {u_mt_stage/head$_SDFFE_PN0P_/D}]
utl::info FLW 967 [format "Head pointer after its buffer: setup %.1f ps, hold %.1f ps" \
  [get_property $head_d slack_max] [get_property $head_d slack_min]]
set head_nets {}
# insert_buffer may number the names it is given, so the new buffer's net
# is taken from the head pointer's D pin
set head_net [[[inst_of {u_mt_stage/head$_SDFFE_PN0P_}] findITerm D] getNet]
utl::info FLW 967 "Head pointer's buffer: [[leaf_driver $head_net] getName] ([[[leaf_driver $head_net] getMaster] getName])"
foreach net [list [[[inst_of input87] findITerm Y] getNet] [[[inst_of u_mt_stage/_2447_] findITerm Y] getNet] \
    [[[inst_of u_mt_stage/_2449_] findITerm Y] getNet] $head_net] {
  if {$net eq "NULL"} {
    utl::error FLW 978 "ECO: a net on the head pointer's input path is missing"
  }
  $net setDoNotTouch 1
  lappend head_nets $net
}

# Then the flow's repair at both corners, with the delay cells that the
# flow leaves out
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_dont_use $delay_cells
foreach net $head_nets {
  $net setDoNotTouch 0
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
foreach name {u_ctrl/drain_window[7]$_DFF_P_/D u_mt_stage/head$_SDFFE_PN0P_/D} {
  set pin [get_pins $name]
  utl::info FLW 963 [format "Slack at %s: setup %.1f ps, hold %.1f ps" $name \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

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
utl::info FLW 968 "[llength $changed] cells added or changed, [dict size $touched] nets touched, $wires wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_fix.rpt

# Detailed route with the flow's own router settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_fix_drc.rpt -verbose 1 {*}$route_args
set violations [detailed_route_num_drvs]
utl::info FLW 969 "ECO detailed route: $violations violations"
if {$violations > 0} {
  utl::error FLW 970 "ECO detailed route left $violations violations (6_0_fix_drc.rpt)"
}
if {![design_is_routed]} {
  utl::error FLW 971 "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
