# Rows within the tile's margins

global plan
source flow/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set margin [expr {round($plan(tile_margin_y) * $dbu)}]

# Cut only after macro placement against the full-height core, so that the
# outer rails lie inside the die and reach the straps, and top and tile
# rows line up.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $margin || [$box yMax] > [$die yMax] - $margin} {
    odb::dbRow_destroy $row
    incr cut
  }
}
utl::info FLW 903 "Cut $cut rows within [format %.2f $plan(tile_margin_y)] um of the die's edges"
