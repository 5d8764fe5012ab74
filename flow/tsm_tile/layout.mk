# Tile settings after placement
# These go on the flow's command line, so a change reruns only their stage.

# Clock tree
tsm_tile_cts = PRE_CTS_TCL=flow/scripts/pre_cts.tcl

# Global and detailed route
tsm_tile_route = PRE_GLOBAL_ROUTE_TCL=flow/tsm_tile/grt.tcl
