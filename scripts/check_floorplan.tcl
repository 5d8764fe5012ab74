# Floorplan and scan targets of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/common.tcl
source flow/plan.tcl
source flow/scripts/scan.tcl

# CHECK_ODB names another database than the level's 3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set level $::env(DESIGN_NAME)
set failures 0


proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

# Edge and layer of a port's first pin
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  return [list $side [$layer getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}

# Ports matching patterns, all on one side and layer, and optionally
# within an x range
proc expect_pins {patterns side layer {x_range {}}} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign [pin_side $bterm] actual_side actual_layer x
    if {$actual_side ne $side || $actual_layer ne $layer} {
      lappend wrong "$name $actual_side $actual_layer"
    } elseif {[llength $x_range] == 2 && ($x < [lindex $x_range 0] || $x > [lindex $x_range 1])} {
      lappend wrong [format "%s at x %.1f" $name $x]
    }
  }
  expect [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins [join $patterns { }] on the $side edge on $layer [lrange $wrong 0 4]"
}

# Supply pins only on one layer
proc expect_supply_pins {layer} {
  global block
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  expect [expr {[dict keys $layers] eq [list $layer]}] "supply pins on $layer (found [dict keys $layers])"
}

# Routing layers of the flow
proc expect_layers {lowest highest} {
  expect [expr {$::env(MIN_ROUTING_LAYER) eq $lowest && $::env(MAX_ROUTING_LAYER) eq $highest}] \
    "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned $lowest to $highest"
}

# Standard cells: area, and none over a macro or outside the core
set cell_area 0.0
set stray {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend stray [$inst getName]
  }
}
set overlapping {}
foreach macro $macros {
  set outline [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] &&
        [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
      lappend overlapping [$inst getName]
    }
  }
}
expect [expr {[llength $stray] == 0}] "standard cells inside the core [lrange $stray 0 4]"
expect [expr {[llength $overlapping] == 0}] "no standard cell over a macro [lrange $overlapping 0 4]"

# Scan: every flop on one chain but the synchronizers' first stages
set on_chains {}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set walks {}
foreach port $chain_ports {
  set walk [scan_walk $port]
  dict set walks $port $walk
  foreach stage [lindex $walk 1] {
    dict incr on_chains $stage
  }
}
set off_chains {}
set twice {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $on_chains $name] && ![scan_plain $inst]} {
    lappend off_chains $name
  }
  if {[dict exists $on_chains $name] && [scan_plain $inst]} {
    lappend twice "$name (first stage)"
  }
  if {[dict exists $on_chains $name] && [dict get $on_chains $name] > 1} {
    lappend twice $name
  }
}
expect [expr {[llength $off_chains] == 0}] "every flop but the first stages on a chain [lrange $off_chains 0 4]"
expect [expr {[llength $twice] == 0}] "no first stage on a chain and no flop on two [lrange $twice 0 4]"

# One clock domain per chain
proc chain_domains {stages} {
  set domains {}
  foreach stage $stages {
    set inst [[ord::get_db_block] findInst $stage]
    if {$inst ne "NULL"} {
      dict set domains [scan_clock_port [$inst findITerm CLK]] 1
    }
  }
  return [dict keys $domains]
}

if {$level eq "tsm_tile"} {
  # Outline and utilization
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  expect [expr {$utilization >= $plan(tile_utilization) - 0.01 && $utilization <= 0.75}] \
    [format "placed utilization %.1f%%, from the planned %.0f%% to 75%%" [expr {100 * $utilization}] \
    [expr {100 * $plan(tile_utilization)}]]
  expect [expr {$die_height > $die_width}] \
    [format "outline %.2f x %.2f um stands upright, its long edge facing the centre" $die_width $die_height]

  # Pins
  expect_pins {pr_* rs_* cfg_* clk rst_n scan_* test_mode} east $plan(tile_pin_layer)
  expect_supply_pins M5
  expect_layers M2 M5

  # Chains
  expect [expr {$chain_ports eq [list "scan_in\[0\]" "scan_in\[1\]"]}] "two chains: [join $chain_ports {, }]"
  set lengths {}
  foreach port $chain_ports {
    lassign [dict get $walks $port] count stages end
    set expected_end [string map {scan_in scan_out} $port]
    expect [expr {$end eq $expected_end && [chain_domains $stages] eq {clk}}] \
      "chain $port: $count flops on [chain_domains $stages], ends at $end"
    lappend lengths $count
  }
  expect [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chains balanced ($lengths)"
} else {
  # Outline: five to one, the tiles' height
  set tiles [lsort -dictionary [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "tsm_tile" ? [$inst getName] : [continue]}
  }]]
  set tile_master [[ord::get_db] findMaster tsm_tile]
  expect [expr {abs($die_width / $die_height - 5.0) <= 0.02}] \
    [format "outline %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
  expect [expr {abs($die_height - [um [$tile_master getHeight]]) < 0.001}] "die height is the tile height"

  # Tiles: four upright in the west, four mirrored in the east, plain
  # channels of at most 12 um between them
  expect [expr {[llength $tiles] == 8}] "eight tiles ([llength $tiles])"
  set previous ""
  for {set t 0} {$t < [llength $tiles]} {incr t} {
    set inst [$block findInst [lindex $tiles $t]]
    set orientation [$inst getOrient]
    set wanted [expr {$t < 4 ? "R0" : "MY"}]
    set box [$inst getBBox]
    expect [expr {$orientation eq $wanted && [$box yMin] == [$die yMin]}] \
      "[$inst getName] $orientation at x [um [$box xMin]], wanted $wanted"
    if {$previous ne "" && $t != 4} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      expect [expr {$channel >= 0 && $channel <= 12.0}] [format "channel of %.2f um before %s" $channel [$inst getName]]
    }
    set previous $box
  }
  set centre_west [um [[[$block findInst [lindex $tiles 3]] getBBox] xMax]]
  set centre_east [um [[[$block findInst [lindex $tiles 4]] getBBox] xMin]]

  # SRAMs upright, inside the centre, with their pin edge facing a channel
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "tsm_tile"} {
      continue
    }
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    set pin_edge [expr {$orientation eq "R0" ? [$box xMin] : [$box xMax]}]
    set facing [expr {$orientation eq "R0" ? -1 : 1}]
    set clear 1
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      set gap [um [expr {$facing > 0 ? [$other_box xMin] - $pin_edge : $pin_edge - [$other_box xMax]}]]
      if {$gap >= 0 && $gap < $plan(pin_channel) / 2} {
        set clear 0
      }
    }
    expect [expr {$orientation in {R0 MY} && [um [$box xMin]] >= $centre_west && [um [$box xMax]] <= $centre_east && $clear}] \
      "[$macro getName] $orientation in the centre, pins facing a channel"
  }

  # Pins
  expect_pins {sa_* clk} north M5 [list $centre_west $centre_east]
  expect_pins {sb_*} south M5 [list $centre_west $centre_east]
  expect_pins {mt_*} east M6
  expect_pins {ring_* scan_* test_mode rst_n} west M6
  expect_supply_pins M7
  expect_layers M2 M7

  # Chains: 0 to 15 through top flops with chain c of tile t in the middle
  # (2t + c), halves within one flop, 16 through the ring_clk flops
  set top_lengths {}
  foreach port $chain_ports {
    regexp {\[([0-9]+)\]} $port -> chain
    lassign [dict get $walks $port] count stages end
    set blocks [lsearch -all -inline $stages */scan_in*]
    set expected_end "scan_out\[$chain\]"
    if {$chain < 16} {
      set tile [lindex $tiles [expr {$chain / 2}]]
      set wanted [list "$tile/scan_in\[[expr {$chain % 2}]\]"]
      set before [lsearch -exact $stages [lindex $wanted 0]]
      set after [expr {[llength $stages] - $before - 1}]
      set ok [expr {$blocks eq $wanted && abs($before - $after) <= 1 &&
        [chain_domains $stages] eq {clk} && $end eq $expected_end}]
      lappend top_lengths $count
      expect $ok "chain $port: $before flops on [chain_domains $stages], then $blocks, $after flops, ends at $end"
    } else {
      set ok [expr {[llength $blocks] == 0 && [chain_domains $stages] eq {ring_clk} && $end eq $expected_end}]
      expect $ok "chain $port: $count flops on [chain_domains $stages], ends at $end"
    }
  }
  expect [expr {[llength $chain_ports] == 17}] "17 chains"
  expect [expr {[llength $top_lengths] && [tcl::mathfunc::max {*}$top_lengths] - [tcl::mathfunc::min {*}$top_lengths] <= 1}] \
    "top flops balanced over chains 0 to 15 ($top_lengths)"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
