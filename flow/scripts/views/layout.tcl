# Abstract, netlist and parasitics of a routed level

set level $::env(LEVEL)
set out $::env(VIEWS_DIR)
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(ODB) holds [$block getName], not $level"
}

# Abstract
# Bloating covers every layer that the level uses, so the top's obstructions
# stop at M7 and the tile's at M5.
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Netlist, with the scan chains and without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v

# Parasitics
# The kit's rules hold one extraction corner, which serves SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$level.spef
