# Layout settings shared by both levels, by stage

# Timing views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(MACRO_FAST_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)

# Floorplan
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export SCAN_PLAIN_FLOPS = */stage1$$*

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 0
export POST_DETAIL_PLACE_TCL = flow/scripts/post_place.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
