# Top macro placement

global plan dbu
source flow/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Instances of a master whose names match a pattern, in name order
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  global dbu
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Macros go on the site grid in x, rounded up so that abutting macros never
# overlap, and on row boundaries in y
proc on_grid {x y} {
  global plan
  return [list [expr {ceil($x / $plan(site_width) - 1e-6) * $plan(site_width)}] \
    [expr {round($y / $plan(row_height)) * $plan(row_height)}]]
}

proc require {names count what} {
  if {[llength $names] != $count} {
    utl::error FLW 930 "Expected $count $what, found [llength $names]: $names"
  }
}

# Tiles, west ones upright and east ones mirrored, so that every tile's pr_
# and rs_ pins face the centre
set tiles [macros_of tsm_tile *]
require $tiles 8 tiles
lassign [master_size tsm_tile] tile_width tile_height
set pitch [expr {$tile_width + $plan(tile_channel)}]
for {set t 0} {$t < 4} {incr t} {
  place_macro -macro_name [lindex $tiles $t] -location [on_grid [expr {$t * $pitch}] 0] -orientation R0
}
for {set t 4} {$t < 8} {incr t} {
  set x [expr {$width - (8 - $t) * $tile_width - (7 - $t) * $plan(tile_channel)}]
  place_macro -macro_name [lindex $tiles $t] -location [on_grid $x 0] -orientation MY
}
set centre_west [expr {4 * $tile_width + 3 * $plan(tile_channel)}]
set centre_east [expr {$width - $centre_west}]

# SRAM row, west to east: SA0 MY | SA1 R0, SA2 MY | mid logic | BMT R0,
# SB0 MY | SB1 R0 | SB2 R0. A | is a channel that holds the pins facing it.
# The macro pins lie on the left edge in R0, so MY turns them east.
set side_a [macros_of fakeram_256x128 $plan(side_a_store)]
set side_b [macros_of fakeram_256x128 $plan(side_b_store)]
set table [macros_of fakeram_256x128 $plan(match_table)]
require $side_a 3 "side-A store macros"
require $side_b 3 "side-B store macros"
require $table 1 "best-match table macro"
lassign [master_size fakeram_256x128] ram_width ram_height
set row [list \
  [lindex $side_a 0] MY $plan(tile_channel) \
  [lindex $side_a 1] R0 $plan(pin_channel) \
  [lindex $side_a 2] MY 0 \
  [lindex $table 0] R0 mid \
  [lindex $side_b 0] MY 0 \
  [lindex $side_b 1] R0 $plan(pin_channel) \
  [lindex $side_b 2] R0 $plan(pin_channel)]
set fixed [expr {2 * $plan(tile_channel) + 3 * $plan(pin_channel) + 7 * $ram_width}]
set mid_width [expr {$centre_east - $centre_west - $fixed}]
if {$mid_width < $plan(mid_logic_width)} {
  utl::error FLW 931 [format "The centre leaves %.1f um for the mid logic, under %.1f" $mid_width $plan(mid_logic_width)]
}
set row_y [expr {($height - $ram_height) / 2}]
set x $centre_west
foreach {name orientation gap} $row {
  if {$gap eq "mid"} {
    set gap $mid_width
  }
  set x [expr {$x + $gap}]
  set location [on_grid $x $row_y]
  place_macro -macro_name $name -location $location -orientation $orientation
  set x [expr {[lindex $location 0] + $ram_width}]
}

# Bin indices by the mid logic, side A north and side B south
set index_a [macros_of fakeram7_64x28 $plan(side_a_index)]
set index_b [macros_of fakeram7_64x28 $plan(side_b_index)]
require $index_a 1 "side-A bin index macro"
require $index_b 1 "side-B bin index macro"
lassign [master_size fakeram7_64x28] index_width index_height
set mid_west [expr {$centre_west + $plan(tile_channel) + 3 * $ram_width + $plan(pin_channel)}]
set index_x [expr {$mid_west + ($mid_width - $index_width) / 2}]
place_macro -macro_name $index_a -location [on_grid $index_x [expr {$row_y + $ram_height + $plan(index_gap)}]] \
  -orientation R0
place_macro -macro_name $index_b -location [on_grid $index_x [expr {$row_y - $plan(index_gap) - $index_height}]] \
  -orientation R0

# The flow calls the stock macro placer right after this script. It fits
# every macro with its halo into the core, which no full-height tile can
# meet, and the placement above is final, so it is skipped.
proc ::rtl_macro_placer {args} {
  utl::info FLW 932 "Macros placed by flow/yabby_tsm/macros.tcl; rtl_macro_placer skipped"
}
