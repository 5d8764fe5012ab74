# Specification targets that the sign-off command does not measure

set slvt_limit 0.28
set tile_utilization 0.58
set channel_limit 12.0
set aspect 5.0
set aspect_tolerance 0.001

# CHECK_CORRUPT spoils the database in memory, to see the check fail
set failures 0
set corrupt [expr {[info exists ::env(CHECK_CORRUPT)] ? $::env(CHECK_CORRUPT) : ""}]
if {$corrupt ni {"" slvt utilization channel aspect}} {
  puts "FAIL: unknown CHECK_CORRUPT $corrupt"
  exit 1
}

proc expect {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# Each database in a dbDatabase of its own, so that both levels are open at once
proc load {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    expect 0 "$variable names no database ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

# Standard cells by threshold flavour, with taps, fillers and end caps left
# out, since they carry no logic
proc census {block} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return [list $cells $slvt $area]
}

# Bad inputs
proc corrupt_slvt {block} {
  set db [[$block getChip] getDb]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] && [$db findMaster $twin] ne "NULL"} {
      $inst swapMaster [$db findMaster $twin]
    }
  }
  puts "corrupt: every LVT cell of [$block getName] swapped for its SLVT twin"
}

proc corrupt_utilization {block} {
  set master [[[$block getChip] getDb] findMaster BUFx2_ASAP7_75t_R]
  for {set i 0} {$i < 2000} {incr i} {
    odb::dbInst_create $block $master corrupt_$i
  }
  puts "corrupt: 2000 buffers added to [$block getName]"
}

# Tile: share of SLVT cells, and utilization at the start (after the scan
# swap, before placement repairs anything) and as placed
set tile_start [load TILE_FLOORPLAN_ODB]
set tile [load TILE_ODB]
if {$tile_start ne ""} {
  if {$corrupt eq "utilization"} {
    corrupt_utilization $tile_start
  }
  lassign [census $tile_start] cells slvt area
  set core [$tile_start getCoreArea]
  set start [expr {$area / ([um $tile_start [$core dx]] * [um $tile_start [$core dy]])}]
  expect [expr {round(100 * $start) == round(100 * $tile_utilization)}] \
    [format "tile utilization at the start %.2f%% (%.1f um2 of cells), target %.0f%%" \
    [expr {100 * $start}] $area [expr {100 * $tile_utilization}]]
}
set tile_cells 0
set tile_slvt 0
if {$tile ne ""} {
  if {$corrupt eq "slvt"} {
    corrupt_slvt $tile
  }
  lassign [census $tile] tile_cells tile_slvt area
  set core [$tile getCoreArea]
  puts [format "note: tile utilization as placed %.2f%%" \
    [expr {100 * $area / ([um $tile [$core dx]] * [um $tile [$core dy]])}]]
  expect [expr {$tile_slvt <= $slvt_limit * $tile_cells}] \
    [format "tile SLVT share %.2f%% (%d of %d cells), at most %.0f%%" \
    [expr {100.0 * $tile_slvt / max($tile_cells, 1)}] $tile_slvt $tile_cells [expr {100 * $slvt_limit}]]
}

# Top: outline, channels between tiles, SLVT share of its own cells and of
# the whole block with every tile counted
set top [load TOP_ODB]
if {$top ne ""} {
  set die [$top getDieArea]
  if {$corrupt eq "aspect"} {
    $top setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10000}] [$die yMax]]
    set die [$top getDieArea]
    puts "corrupt: die of [$top getName] widened by 10 um"
  }
  set width [um $top [$die dx]]
  set height [um $top [$die dy]]
  expect [expr {abs($width / $height - $aspect) <= $aspect_tolerance}] \
    [format "outline %.3f x %.3f um, aspect %.4f, target %.0f:1" $width $height [expr {$width / $height}] $aspect]

  set tiles {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "tsm_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
  expect [expr {[llength $tiles] == 8}] "eight tiles in the top ([llength $tiles])"
  if {$corrupt eq "channel" && [llength $tiles] > 1} {
    set moved [lindex $tiles 1]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 4000}] $y
    puts "corrupt: [$moved getName] moved 4 um east"
  }

  # Four tiles on each side of the centre, so the centre gap is no channel
  set half [expr {[llength $tiles] / 2}]
  for {set t 1} {$t < [llength $tiles]} {incr t} {
    if {$t == $half} {
      continue
    }
    set west [[lindex $tiles [expr {$t - 1}]] getBBox]
    set east [[lindex $tiles $t] getBBox]
    set channel [um $top [expr {[$east xMin] - [$west xMax]}]]
    set straight [expr {[$west yMin] == [$east yMin] && [$west yMax] == [$east yMax]}]
    expect [expr {$channel >= 0 && $channel <= $channel_limit && $straight}] \
      [format "channel %s to %s %.3f um%s, at most %.0f um" [[lindex $tiles [expr {$t - 1}]] getName] \
      [[lindex $tiles $t] getName] $channel [expr {$straight ? "" : ", tiles not aligned"}] $channel_limit]
  }

  lassign [census $top] top_cells top_slvt
  expect [expr {$top_slvt <= $slvt_limit * $top_cells}] \
    [format "top SLVT share %.2f%% (%d of %d cells), at most %.0f%%" \
    [expr {100.0 * $top_slvt / max($top_cells, 1)}] $top_slvt $top_cells [expr {100 * $slvt_limit}]]
  if {$tile ne ""} {
    set cells [expr {$top_cells + [llength $tiles] * $tile_cells}]
    set slvt [expr {$top_slvt + [llength $tiles] * $tile_slvt}]
    expect [expr {$slvt <= $slvt_limit * $cells}] \
      [format "block SLVT share %.2f%% (%d of %d cells, %d tiles), at most %.0f%%" \
      [expr {100.0 * $slvt / $cells}] $slvt $cells [llength $tiles] [expr {100 * $slvt_limit}]]
  }
}

if {$failures} {
  puts "check_targets: $failures failed"
  exit 1
}
puts "check_targets: all passed"
