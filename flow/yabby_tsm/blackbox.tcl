# Tile blackbox without parameters
# The flow's Verilog reader refuses the elaborated parameters that the
# blackboxed tile instances carry.
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:tsm_tile]] {
  dict set names $name 1
}
foreach name [dict keys $names] {
  setparam -unset $name t:tsm_tile
}
