# The tile is a hard macro here. Its blackboxed instances carry the tile's
# elaborated parameters, which the flow's Verilog reader refuses, so they go.
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:tsm_tile]] {
  dict set names $name 1
}
foreach name [dict keys $names] {
  setparam -unset $name t:tsm_tile
}
