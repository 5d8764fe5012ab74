# Placement regions, made before global placement

global plan
source flow/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc tile_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "No tile instance $name"
  }
  return [$inst getBBox]
}

# Port-stage box
# The merged-track port stage and its reset copy go in the north end of the
# channel between the two easternmost tiles, the nearest rows to the mt_
# pins (the last tile is flush with the east edge). One box only, because
# the legalizer's region check rejected cells inside the boxes of a two-box
# region. It is 77 um tall, half the channel, because at 38.5 um the second
# pass's stage had 1,493 members with the test-control and port buffers
# that joined it, and a port buffer was left unplaced.
set west [tile_box u_tile6]
set east [tile_box u_tile7]
set x0 [$west xMax]
set x1 [$east xMin]
if {$x1 - $x0 < 2 * $dbu} {
  utl::error FLW 941 "The channel east of u_tile6 is [expr {double($x1 - $x0) / $dbu}] um wide"
}
set margin [expr {round($plan(tile_margin_y) * $dbu)}]
set row [expr {round($plan(row_height) * $dbu)}]
set end_height [expr {round(77.0 * $dbu / $row) * $row}]
set y_north [expr {[$die yMax] - $margin}]

set region [odb::dbRegion_create $block mt_port_stage]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 [expr {$y_north - $end_height}] $x1 $y_north
set group [odb::dbGroup_create $region mt_port_stage]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_mt_stage/* $name] || [string match u_mt_port_rst/* $name]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 942 "No instance of u_mt_stage or u_mt_port_rst to place at the east end"
}
utl::info FLW 943 [format "Region mt_port_stage: %d instances in a %.2f x %.2f um box at x %.2f" \
  $members [expr {double($x1 - $x0) / $dbu}] [expr {double($end_height) / $dbu}] [expr {double($x0) / $dbu}]]
