# Top clock tree after CTS

set block [ord::get_db_block]
source flow/yabby_tsm/clock_lib.tcl

# SRAM clock pins onto the register tree
# Each SRAM joins the leaf net of the nearest flop that the clk port reaches
# through buffers and inverters only, so it keeps an ungated clock.
set leaves {}
set checked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set name [$net getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [ungated_from_port $net clk]
  }
  if {[dict get $checked $name]} {
    lappend leaves [concat [$clock_pin getAvgXY] [list $net]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 952 "No flop on an ungated leaf of the clk tree"
}

foreach inst_name $::sram_clock_pins {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf ok leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 953 [format "%s clk on %s, %.1f um from its flop" $inst_name [$best getName] \
    [expr {double($best_distance) / [$block getDefUnits]}]]
}

# Leaves split at 50 um before the tree is timed against the tiles
# The trunk's detailed placement below legalizes the new buffers.
split_long_leaves 50

# Tile clock trunk
# The tiles' clock pins hang on their own spine from a buffer at the clk
# port, with one buffer in each channel on the way west and east, because
# cells can stand only in the channels. Each tile is fed from the channel
# that its pins face.
set ::clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set units [$block getDefUnits]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 4 * $units}]

# Remove a net left without loads, with the buffers that fed only it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set port_net [$block findNet clk]
set tile_root [add_clock_buffer tile_clock_root $port_net {} $port_x $port_y]
set ::tile_taps [dict create]
foreach side {west east} {
  set tiles {}
  foreach inst_name $::tile_clock_pins {
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    if {($side eq "west") == ($x < $port_x)} {
      lappend tiles [list [expr {abs($x - $port_x)}] $x $y $iterm $inst_name]
    }
  }
  set driver $tile_root
  foreach tile [lsort -real -index 0 $tiles] {
    lassign $tile distance x y iterm inst_name
    # Repeaters at most 80 um apart on the straight line of a long hop
    # The first hop runs about 190 um from the port on the north edge over
    # the centre's rows to the nearest tile's channel. On the second pass
    # the spine buffer there saw 324 ps of slew at TT and FF.
    lassign [$driver getLocation] driver_x driver_y
    set hop [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set repeaters [expr {int(ceil(double($hop) / (80 * $units))) - 1}]
    for {set i 1} {$i <= $repeaters} {incr i} {
      set fraction [expr {double($i) / ($repeaters + 1)}]
      set driver [add_clock_buffer tile_clock_repeat_[string range $inst_name 2 end]_$i [output_net $driver] {} \
        [expr {round($driver_x + ($x - $driver_x) * $fraction)}] [expr {round($driver_y + ($y - $driver_y) * $fraction)}]]
    }
    set spine [add_clock_buffer tile_clock_spine_[string range $inst_name 2 end] [output_net $driver] {} $x $y]
    set tap [add_clock_buffer tile_clock_tap_[string range $inst_name 2 end] [output_net $spine] [list $iterm] $x $y]
    dict set ::tile_taps $inst_name $tap
    set driver $spine
  }
}
detailed_placement

# Tiles against the registers
# A tile's registers see its clock pin's arrival plus the tile's insertion
# (the mean clock-tree path of its slow view). Buffers go ahead of the top's
# tree until its mean arrival is no earlier than the latest tile's
# registers, then ahead of each tile's tap until the tile is within half a
# buffer delay of the top's mean.
set view [open $::env(TILE_ABSTRACT)/tsm_tile_slow.lib]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)\""
  if {![regexp $pattern $text match value]} {
    utl::error FLW 956 "No $kind clock-tree path in the tile's slow view"
  }
  lappend insertion $value
}
set ::tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

# Spine-fed clocks aim this far ahead of the registers' estimated mean
# The unrepeated spine routed slower than the estimate's M5 wires, and on
# the routed first pass (sign-off parasitics at SS) the tile pins and the
# port stage came out 36 to 42 ps later than placement estimated. With
# repeaters on the first hop (third pass) the port stage, aimed 58 ps
# early, sat 51 ps early at SS, which leaves a 7 ps lag.
set ::spine_lag 7.0

set ::register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $ref] && ![string match fakeram* $ref] && $ref ne "tsm_tile"} {
    lappend ::register_pins $pin
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    set net [get_nets -of_objects $pin]
    utl::error FLW 957 "No clock arrival at [get_full_name $pin] on net [get_full_name $net]"
  }
  return $value
}

# Mean register arrival and each tile's register arrival, in ps
proc measure_clocks {} {
  estimate_parasitics -placement
  set total 0.0
  set low 1e9
  set high -1e9
  foreach pin $::register_pins {
    set value [arrival $pin]
    set total [expr {$total + $value}]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  set ::register_mean [expr {$total / [llength $::register_pins]}]
  set ::tile_arrivals {}
  foreach inst_name $::tile_clock_pins {
    dict set ::tile_arrivals $inst_name [expr {[arrival [get_pins $inst_name/clk]] + $::tile_insertion}]
  }
  set tiles [dict values $::tile_arrivals]
  utl::info FLW 958 [format "Clock arrival: registers %.1f to %.1f, mean %.1f ps; tile registers %.1f to %.1f ps" \
    $low $high $::register_mean [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
}

proc insert_ahead {pin name} {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set buffer [add_clock_buffer $name [$pin getNet] [list $pin] $x $y]
  return [$buffer findITerm A]
}

set_propagated_clock [all_clocks]
measure_clocks

set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_root} {
    lappend loads $iterm
  }
}
set added 0
set step 0.0
while {[tcl::mathfunc::max {*}[dict values $::tile_arrivals]] + $::spine_lag - $::register_mean > $step / 2 && $added < 24} {
  set before $::register_mean
  if {$added == 0} {
    set first_pin [[add_clock_buffer clock_align_0 $port_net $loads $port_x $port_y] findITerm A]
  } else {
    set first_pin [insert_ahead $first_pin clock_align_$added]
  }
  incr added
  measure_clocks
  set step [expr {$::register_mean - $before}]
}
utl::info FLW 959 "$added alignment buffers ahead of the top's tree"

# Port-stage clock
# The port stage stands 200 um east of any other register outside the
# tiles, and the tree reached it through long wires up to 200 ps after the
# registers' mean. Its leaf buffers move onto the tile trunk's spine buffer
# in the same channel, behind delay buffers until the stage is within half
# a buffer delay of the mean. Tree buffers left without loads are removed.
set stage_pins {}
set stage_flops [dict create]
foreach cell [get_cells u_mt_stage/*] {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict set stage_flops [$inst getName] $inst
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend stage_pins $pin
    }
  }
}
if {[llength $stage_pins] == 0} {
  utl::error FLW 961 "Port stage: no clocked register found"
}

# Stage leaves give up their other registers
# On the first pass one such leaf reached 144 um west, and its clock pins
# saw 135 ps of slew at TT once it hung on the spine. The other registers
# move to the nearest ungated leaf that clocks no stage register. A leaf
# that also drives a tree repeater stays on the tree, and its stage
# registers move to the nearest other stage leaf. The tree's dummy loads
# stay, and the stage's reset copy joins its nearest stage leaf.
set reset_copy [sta::sta_to_db_inst [get_cells {u_mt_port_rst/rst_n_local$_DFF_P_}]]
set leaf_loads [dict create]
set leaf_insts [dict create]
dict for {name inst} $stage_flops {
  set leaf [leaf_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL"} {
    utl::error FLW 967 "Port stage: no driver on the clock net of $name"
  }
  dict set leaf_insts [$leaf getName] $leaf
}
set stage_leaves [dict create]
set shared_leaves [dict create]
dict for {leaf_name leaf} $leaf_insts {
  set repeaters 0
  set loads {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    set load_name [$inst getName]
    if {![$iterm isInputSignal] || [dict exists $stage_flops $load_name] || $inst eq $reset_copy
        || [string match clkload* $load_name]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend loads $iterm
    } else {
      incr repeaters
    }
  }
  if {$repeaters > 0} {
    dict set shared_leaves $leaf_name $leaf
  } else {
    dict set stage_leaves $leaf_name $leaf
    dict set leaf_loads $leaf_name $loads
  }
}
if {[dict size $stage_leaves] == 0} {
  utl::error FLW 965 "Port stage: every leaf also drives a repeater of the tree"
}

proc nearest_leaf {x y leaves} {
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

set stage_moved 0
dict for {name inst} $stage_flops {
  set clock_pin [$inst findITerm CLK]
  if {[dict exists $shared_leaves [[leaf_driver [$clock_pin getNet]] getName]]} {
    lassign [$inst getLocation] x y
    set best [nearest_leaf $x $y $stage_leaves]
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    incr stage_moved
  }
}

set stage_nets [dict create]
dict for {name leaf} $stage_leaves {
  dict set stage_nets [[[$leaf findITerm Y] getNet] getName] 1
}
set free_leaves {}
foreach leaf $leaves {
  lassign $leaf ok leaf_x leaf_y net
  if {![dict exists $stage_nets [$net getName]]} {
    lappend free_leaves $leaf
  }
}
set others [concat {*}[dict values $leaf_loads]]
foreach iterm $others {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $free_leaves {
    lassign $leaf ok leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "Port stage: no other leaf for [[$iterm getInst] getName]"
  }
  utl::info FLW 970 "Port stage: [[$iterm getInst] getName] from [[$iterm getNet] getName] to [$best getName]"
  $iterm disconnect
  $iterm connect $best
}
utl::info FLW 966 "Port stage: [llength $others] other registers moved off its leaves, $stage_moved stage registers off [dict size $shared_leaves] leaves that drive repeaters"

lassign [$reset_copy getLocation] x y
set best [nearest_leaf $x $y $stage_leaves]
set clock_pin [$reset_copy findITerm CLK]
set old_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect [[$best findITerm Y] getNet]
remove_unloaded $old_net
dict set stage_flops [$reset_copy getName] $reset_copy
lappend stage_pins [get_pins {u_mt_port_rst/rst_n_local$_DFF_P_/CLK}]

set leaf_inputs {}
set old_nets {}
dict for {name leaf} $stage_leaves {
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    utl::error FLW 963 "Port stage: leaf driver $name is not a buffer"
  }
  set input [$leaf findITerm A]
  lappend old_nets [$input getNet]
  lappend leaf_inputs $input
}
set spine [$block findInst tile_clock_spine_tile7]
if {$spine eq "NULL"} {
  utl::error FLW 964 "Port stage: no spine buffer for u_tile7"
}
lassign [[lindex $leaf_inputs 0] getAvgXY] found x y
set first_pin [[add_clock_buffer port_stage_clock_0 [output_net $spine] $leaf_inputs $x $y] findITerm A]

foreach net [lsort -unique $old_nets] {
  remove_unloaded $net
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The stage's buffer chain scales with the corner more than the tree's wires
# On the second pass, placed at the spine lag, the stage sat at the port
# registers' mean at SS and 39 ps after it at FF (sign-off parasitics). It
# aims this much earlier to sit between the two.
set ::stage_lead 20.0
set added 1
set step 0.0
measure_clocks
set stage_mean [mean_of $stage_pins]
while {$::register_mean - $::spine_lag - $::stage_lead - $stage_mean > $step / 2 && $added < 32} {
  set before $stage_mean
  set first_pin [insert_ahead $first_pin port_stage_clock_$added]
  incr added
  measure_clocks
  set stage_mean [mean_of $stage_pins]
  set step [expr {$stage_mean - $before}]
}
utl::info FLW 962 [format "Port stage: %d registers on %d leaf buffers, %d buffers from the spine, at %.1f ps" \
  [llength $stage_pins] [llength $leaf_inputs] $added $stage_mean]
detailed_placement

set tile_pins [dict create]
set tile_steps [dict create]
dict for {inst_name tap} $::tile_taps {
  dict set tile_pins $inst_name [$tap findITerm A]
  dict set tile_steps $inst_name 0.0
}
set tile_buffers 0
for {set round 0} {$round < 24} {incr round} {
  set before $::tile_arrivals
  set early {}
  dict for {inst_name value} $::tile_arrivals {
    if {$::register_mean - $::spine_lag - $value > [dict get $tile_steps $inst_name] / 2} {
      lappend early $inst_name
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach inst_name $early {
    dict set tile_pins $inst_name [insert_ahead [dict get $tile_pins $inst_name] \
      tile_clock_delay_[string range $inst_name 2 end]_$round]
    incr tile_buffers
  }
  measure_clocks
  foreach inst_name $early {
    dict set tile_steps $inst_name [expr {[dict get $::tile_arrivals $inst_name] - [dict get $before $inst_name]}]
  }
}
utl::info FLW 960 "$tile_buffers delay buffers ahead of the tiles' taps"
detailed_placement
measure_clocks

# Port registers near the mean
# Sign-off holds every register on a port path within 44.4 ps of the
# registers' mean arrival, and on the first pass a reset copy sat on a leaf
# 150 ps late. A port register of the ungated tree more than 20 ps off moves
# to the nearest ungated leaf within 50 um whose registers arrive within
# 10 ps of the mean. The port stage keeps its own leaves.
set port_names [port_registers]
set leaf_totals [dict create]
set movable {}
foreach pin $::register_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [ungated_from_port $net clk]
  }
  if {![dict get $checked $name] || [dict exists $stage_flops [$inst getName]]} {
    continue
  }
  set value [arrival $pin]
  if {[dict exists $leaf_totals $name]} {
    lassign [dict get $leaf_totals $name] total count
    dict set leaf_totals $name [list [expr {$total + $value}] [expr {$count + 1}]]
  } else {
    dict set leaf_totals $name [list $value 1]
  }
  if {[dict exists $port_names [$inst getName]] && abs($value - $::register_mean) > 20.0} {
    lappend movable [list $inst $value]
  }
}

set targets {}
set sinks [dict create]
dict for {name totals} $leaf_totals {
  lassign $totals total count
  if {abs($total / $count - $::register_mean) <= 10.0} {
    set net [$block findNet $name]
    set driver [leaf_driver $net]
    if {$driver ne "NULL"} {
      lappend targets [concat [$driver getLocation] [list $net]]
      set inputs 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr inputs
        }
      }
      dict set sinks $name $inputs
    }
  }
}

# Sink limit and reach of each try
# A leaf takes moved registers only up to 20 sinks while a smaller one is in
# reach (on the third pass one drove 21 pins with 69.6 ps of slew at TT).
# With no leaf within 50 um the reach is 120 um (on a trial of the fourth
# pass u_a_port_rst's reset copy sat 220 ps late on its own leaf in a
# channel).
set moved 0
foreach entry $movable {
  lassign $entry inst value
  lassign [$inst getLocation] x y
  foreach tier {{20 50} {1000000 50} {20 120} {1000000 120}} {
    lassign $tier limit reach
    set best ""
    set best_distance 0
    foreach target $targets {
      lassign $target leaf_x leaf_y net
      if {[dict get $sinks [$net getName]] >= $limit} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= $reach * $units} {
      break
    }
  }
  if {$best eq "" || $best_distance > $reach * $units} {
    utl::warn FLW 968 [format "Port register %s stays %.1f ps from the mean: no leaf near it" \
      [$inst getName] [expr {$value - $::register_mean}]]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr sinks [$best getName]
  incr moved
  remove_unloaded $old_net
}
utl::info FLW 969 "[llength $movable] port registers over 20 ps from the mean, $moved moved to leaves near it"
measure_clocks

# Early port registers on gated leaves
# A gated leaf has no other leaf to move to (on the third pass
# u_store_a/read_half[258] sat 65 ps before the mean at SS and 49 ps at FF).
# Such a register, or one that found no leaf, gets its own clock buffers
# until it is within half a buffer delay of the mean.
set delayed 0
foreach pin $::register_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [$inst getName]
  if {![dict exists $port_names $name] || [dict exists $stage_flops $name]
      || $::register_mean - [arrival $pin] <= 20.0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set step 0.0
  for {set i 0} {$i < 4 && $::register_mean - [arrival $pin] > $step / 2} {incr i} {
    set before [arrival $pin]
    set clock_pin [insert_ahead $clock_pin port_clock_delay_${delayed}_$i]
    estimate_parasitics -placement
    set step [expr {[arrival $pin] - $before}]
  }
  utl::info FLW 972 [format "Port register %s: %d clock buffers of its own, %.1f ps from the mean" \
    $name $i [expr {[arrival $pin] - $::register_mean}]]
  incr delayed
}
if {$delayed > 0} {
  detailed_placement
  measure_clocks
}

# Reset synchronizer in shift mode
# In test mode the tester drives rst_n as data into the core synchronizer's
# first stage, a path that the functional constraints leave untimed for
# hold. On the second pass sign-off's shift mode found -33.6 ps of hold at
# FF there (u_core_rst_sync/stage1, 7 endpoints at FF, the others through
# the same net) and the flow's own parasitics -42.0 ps. Two HB4 delay cells
# (about 34 ps each at FF and 67 ps at SS in the Liberty tables) go ahead of
# that D pin, where functional setup had 677 ps to spare.
set delay_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
set sync_pins {}
foreach pin [get_fanout -from [get_ports rst_n] -endpoints_only] {
  if {[string match {u_core_rst_sync/stage1*/D} [get_full_name $pin]]} {
    lappend sync_pins $pin
  }
}
if {[llength $sync_pins] != 1} {
  utl::error FLW 985 "Reset synchronizer: [llength $sync_pins] first-stage D pins behind rst_n, one expected"
}
for {set i 0} {$i < 2} {incr i} {
  insert_buffer -load_pins [lindex $sync_pins 0] -buffer_cell HB4xp67_ASAP7_75t_R \
    -buffer_name shift_hold_rst_$i -net_name shift_hold_rst_net_$i
}
set_dont_use $delay_cell
utl::info FLW 986 "Reset synchronizer: two delay cells ahead of [get_full_name [lindex $sync_pins 0]]"

source flow/scripts/post_cts.tcl

# Merged-track ports with margin
# Output setup and mt_ready hold lost 52 ps and 14 ps between the flow's
# global route and sign-off on the fourth pass.
source flow/yabby_tsm/port_margin.tcl
repair_port_margins 50 15
detailed_placement
