# Top settings after placement
# These go on the flow's command line, so a change reruns only their stage.

# Clock tree
# With -balance_levels the top's registers spread over 164 ps before
# repair, against 280 ps without it, since the clock gates sit on the
# macro tree with the tiles.
yabby_tsm_cts = PRE_CTS_TCL=flow/yabby_tsm/pre_cts.tcl POST_CTS_TCL=flow/yabby_tsm/post_cts.tcl \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -balance_levels'

# Global and detailed route, without antenna repair
# The kit has no antenna rules and no diode cell. The repair after global
# route ran over 16 minutes without finishing, and each antenna check after
# detailed route took about 15 minutes and found nothing.
yabby_tsm_route = PRE_GLOBAL_ROUTE_TCL=flow/yabby_tsm/grt.tcl POST_GLOBAL_ROUTE_TCL=flow/yabby_tsm/post_grt.tcl \
  SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1
