# Liberty timing model of a routed level at one corner, functional mode

source flow/scripts/views/libraries.tcl

set level $::env(LEVEL)
set out $::env(VIEWS_DIR)
read_db $::env(ODB)

# Functional constraints without input drivers. write_timing_model counts
# the clock port's driving cell into every arc (about 25 ps), which would
# hide hold misses at the next level up.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source constraints/$level/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Parasitics after the constraints. Read before them, every clock-to-output
# arc of the tile came out 14 to 28 ps longer than the flow's abstract, as
# if the 10 fF port load stayed on the output nets.
read_spef $out/$level.spef

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
