# Threshold swaps on the head pointer's input path and on one result path,
# after the routed clock and hold ECO
#
# The second version of the routed ECO (eco_fix.tcl) closed hold, port skew,
# clock slew and slew, but sign-off's run on it read -37.1 ps of setup at SS
# from mt_ready to u_mt_stage/head: the register nearest the mean clock
# arrival at SS, from which the port budgets count, is now
# u_ring/cfg_phi_lo[16] on a gated clock that shares little of the head
# pointer's clock path, where the first run's was a port-stage register.
# The path's slowest cells, u_mt_stage/_2440_ (INVx1) and _2441_ (OR3x1),
# and the gate that ends it, _2449_ (AOI21x1), all RVT, become SLVT. Twins of
# another flavour share footprint and pins, so no cell moves and no wire
# changes. Trials on that routed database in sessions of one corner, like
# the command's, read for the head pointer (setup at SS, hold at FF): as it
# stands -37.1 and +20.0 ps; the first two to SLVT +14.5 and +20.1 ps; all
# three +33.3 and +16.3 ps (the slot flags' setup 61.7 and 37.0 ps, hold
# 27.6 and 36.0 ps); the first two to LVT -2.9 ps of setup; mt_ready's
# input buffer to SLVT as well cut the slot flag's hold to 20.6 ps
# (runs/r11_fix_eco.rst).
#
# Flat timing over both levels (scripts/flat_timing.tcl) on the rebuilt top
# read -2.5 ps of setup at SS from u_tile7/u_out.rs_data[31] to
# u_collect/result[103], where the top's own run, with the tile's view,
# passes. The two placement buffers on that long wire, u_collect/place9035
# (BUFx3) and place9034 (BUFx2), both LVT, become SLVT: in a flat session
# with the cells replaced the path reads +37.7 ps and hold through them
# stays above 460 ps at SS (runs/r12_rebuild.rst).
#
# Reads 6_0_eco.odb and .sdc in the variant's results folder (the fix
# variant's final database) and writes 6_1_fill.odb and .sdc there, for the
# flow's final report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

set swaps {
  u_mt_stage/_2440_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
  u_mt_stage/_2441_ OR3x1_ASAP7_75t_R OR3x1_ASAP7_75t_SL
  u_mt_stage/_2449_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_SL
  u_collect/place9035 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  u_collect/place9034 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
}
set block [ord::get_db_block]
foreach {name from to} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "VT ECO: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::error FLW 981 "VT ECO: $name is [[$inst getMaster] getName], not $from"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    utl::error FLW 982 "VT ECO: no cell $to"
  }
  $inst swapMaster $master
  utl::info FLW 983 "VT ECO: $name from $from to $to"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
