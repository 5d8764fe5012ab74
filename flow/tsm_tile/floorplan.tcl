# Tile outline from the synthesized cell area

global plan
source flow/plan.tcl
source flow/scripts/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area with the scan flops that replace plain ones after this step
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "" && ![scan_plain $inst]} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $plan(tile_utilization)}]

# Core height from the strip: eight tiles, their channels and the centre
# make five heights. That is 5 h^2 + b h - 8 A = 0 in the core height h.
set b [expr {10 * $plan(tile_margin_y) - 16 * $plan(tile_margin_x) - 6 * $plan(tile_channel) - $plan(centre_width)}]
set core_height [expr {(-$b + sqrt($b * $b + 160.0 * $core_area)) / 10.0}]
set row_pair [expr {2 * $plan(row_height)}]
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_area / $core_height / $plan(site_width)) * $plan(site_width)}]

set die_width [expr {$core_width + 2 * $plan(tile_margin_x)}]
set die_height [expr {$core_height + 2 * $plan(tile_margin_y)}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $plan(tile_margin_x) $plan(tile_margin_y) \
  [expr {$die_width - $plan(tile_margin_x)}] [expr {$die_height - $plan(tile_margin_y)}]]
utl::info FLW 901 [format "Tile cells %.1f um2 with scan, outline %.3f x %.3f um at %.0f%%" \
  $cell_area $die_width $die_height [expr {100 * $plan(tile_utilization)}]]
