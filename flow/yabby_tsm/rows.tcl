# Rows within the tile's margins, cut once the macros have been placed
# against the full-height core: the outer rails then lie inside the die and
# reach the straps, and top and tile rows line up.

global plan
source flow/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set margin [expr {round($plan(tile_margin_y) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $margin || [$box yMax] > [$die yMax] - $margin} {
    odb::dbRow_destroy $row
    incr cut
  }
}
utl::info FLW 903 "Cut $cut rows within [format %.2f $plan(tile_margin_y)] um of the die's edges"
