# Top outline: five tile heights by one

global plan
source flow/plan.tcl
set db [ord::get_db]
set dbu [[ord::get_db_block] getDefUnits]

set tile [$db findMaster tsm_tile]
set height [expr {double([$tile getHeight]) / $dbu}]
set width [expr {$plan(aspect) * $height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::info FLW 902 [format "Top outline %.3f x %.3f um from the tile's height" $width $height]
