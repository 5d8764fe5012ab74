# Match tile

export DESIGN_NAME = tsm_tile
include flow/synth.mk
include flow/common.mk

# Synthesis
export VERILOG_FILES = rtl/lib/tsm_pkg.sv $(filter-out rtl/lib/tsm_pkg.sv,$(wildcard rtl/lib/*.sv)) \
  $(sort $(wildcard rtl/tile/*.sv))
export SDC_FILE = constraints/tsm_tile/flow.sdc

# The operand store (256 x 20 bits) is built of flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Lanes, the operand store, the sequencer and the reciprocal unit stay
# blocks; the multiplier trees are flattened into their lanes.
export SYNTH_MINIMUM_KEEP_SIZE = 5000
export SYNTH_CANONICALIZE_TCL = flow/tsm_tile/hierarchy.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = flow/tsm_tile/floorplan.tcl
export FOOTPRINT_TCL = flow/tsm_tile/pins.tcl
export PDN_TCL = flow/tsm_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = flow/tsm_tile/scan_chains.tcl

# Repairs aim 15% under the Liberty slew limit: on the routed first build an
# input buffer's net of 19 loads, repaired to the limit at placement, came out
# 4 ps over it (sign-off electrical, 324.0 ps against 320 ps).
export SLEW_MARGIN = 15
