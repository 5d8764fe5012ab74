# Top chains: 0 to 15 through top clk flops and then chain c of tile t
# (chain 2t + c), 16 through the ring_clk flops

source flow/scripts/scan.tcl
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsm_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]

# Core flops from west to east, a group for each chain, so that each group
# lies on the side of its tile
set groups [scan_split [scan_serpentine [scan_domain_flops clk] y 2.0] 16]
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [$block findInst [lindex $tiles [expr {$chain / 2}]]]
  set c [expr {$chain % 2}]
  set last [scan_link [scan_port_net "scan_in\[$chain\]"] [lindex $groups $chain]]
  scan_move_pin [$tile findITerm "scan_in\[$c\]"] $last
  set tile_out [$tile findITerm "scan_out\[$c\]"]
  if {[$tile_out getNet] eq "NULL"} {
    $tile_out connect [odb::dbNet_create $block "scan_chain_$chain"]
  }
  scan_drive_port "scan_out\[$chain\]" [$tile_out getNet]
}

# Ring flops
set ring [scan_serpentine [scan_domain_flops ring_clk] y 2.0]
scan_drive_port "scan_out\[16\]" [scan_link [scan_port_net "scan_in\[16\]"] $ring]
scan_report [concat $groups [list $ring]]
