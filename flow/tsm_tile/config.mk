# Match tile

export DESIGN_NAME = tsm_tile
include flow/synth.mk
include flow/common.mk

# Synthesis
export VERILOG_FILES = rtl/lib/tsm_pkg.sv $(filter-out rtl/lib/tsm_pkg.sv,$(wildcard rtl/lib/*.sv)) \
  $(sort $(wildcard rtl/tile/*.sv))
export SDC_FILE = constraints/tsm_tile/flow.sdc

# Operand store (256 x 20 bits) in flops
export SYNTH_MEMORY_MAX_BITS = 8192

# Lanes, operand store, sequencer and reciprocal unit kept as blocks
# The multiplier trees are flattened into their lanes.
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

# Repairs aim 30% under the Liberty slew limit
# The routed wires of the scan enable's long nets add more than the
# placement and global-route estimates. At 15% the SE pins of one build came
# out at 332 ps against 320 ps in sign-off's electrical check, and a routed
# driver one size stronger moved them by 8 ps only, because the wire sets
# their slew. A scratch build at 30% from global route on added 7 buffers on
# 4 nets and left no net over 304 ps in the routed repair's view.
export SLEW_MARGIN = 30
