# Tile global routing settings

# Clock nets at normal spacing
# The operand store's 54 gated clock trees meet in the middle of the tile,
# and with the tree builder's double-spaced rule on their nets the first
# global route still overflowed there after 60 extra iterations.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 961 "Cleared the non-default rule of $cleared clock nets"


# Derating 20% on M2, where the cell pins sit, and 15% above
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M5 0.15
