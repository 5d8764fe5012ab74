# Yabby-TSM top level, with the tiles as hard macros

export DESIGN_NAME = yabby_tsm
include flow/synth.mk
include flow/common.mk

# Macros
TILE_ABSTRACT ?= build/tsm_tile/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
  $(TILE_ABSTRACT)/tsm_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export MACRO_LIB_FILES = $(ADDITIONAL_LIBS)
export MACRO_SLOW_LIB_FILES = $(TILE_ABSTRACT)/tsm_tile_slow.lib
export MACRO_FAST_LIB_FILES = $(TILE_ABSTRACT)/tsm_tile_fast.lib

# Synthesis
export VERILOG_FILES = rtl/lib/tsm_pkg.sv $(filter-out rtl/lib/tsm_pkg.sv,$(wildcard rtl/lib/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
export SYNTH_BLACKBOXES = tsm_tile
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = flow/yabby_tsm/blackbox.tcl
# Functional constraints with scan_en and test_mode held low
# Left free, the registers' clock spread turned them into 4,200 hold misses
# at the tree. Their buffer trees are built in scan_chains.tcl instead.
export SDC_FILE = constraints/yabby_tsm/func.sdc

# Repairs aim 15% under the Liberty slew limit
export SLEW_MARGIN = 15

# Floorplan and placement, kept apart so that a change there does not
# rerun synthesis
include flow/yabby_tsm/place.mk
