# Tile pins on M4, in bus order up the east edge, which faces the centre

global plan
source flow/plan.tcl
source flow/scripts/common.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Bus order from south to north, with the clock in the middle
set groups {scan_out scan_in test_mode scan_en rst_n cfg_gate rs_ready rs_valid rs_data clk
  pr_ready pr_half pr_load pr_data}
set pins [group_ports $block $groups]
if {[llength $pins] != [llength [$block getBTerms]]} {
  utl::error FLW 920 "Tile pin order names [llength $pins] of [llength [$block getBTerms]] ports"
}

# Centred on the edge at a fixed pitch, each on an M4 track
set die [$block getDieArea]
set edge_x [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set track [[[$block getTech] findLayer M4] getPitch]
set track [expr {double($track) / $dbu}]
set first [expr {$height / 2 - ([llength $pins] - 1) * $plan(tile_pin_pitch) / 2}]
foreach name $pins {
  set y [expr {0.012 + round(($first - 0.012) / $track) * $track}]
  place_pin -pin_name $name -layer $plan(tile_pin_layer) -location [list $edge_x $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set first [expr {$first + $plan(tile_pin_pitch)}]
}
