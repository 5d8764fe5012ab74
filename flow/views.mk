# Hand-off views of both levels, from the signed-off databases as they stand

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_TILE ?= $(call eco_results,tsm_tile)/6_final
VIEWS_TOP ?= $(top_trim)/6_final
# Whole sign-off runs whose port timing make views-compare reads
VIEWS_SIGNOFF ?= $(BUILD)/signoff
VIEWS_TIMEOUT ?= 1h

# VIEWS_CORRUPT spoils one view as make check-views reads it, to see the
# check fail: lef-pin drops a signal pin from the top's LEF, liberty-bus
# narrows a bus of the top's slow Liberty, netlist-port renames a port of
# the tile's netlist, sdc-port drops a port from the top's shift SDC,
# spef-port one from the top's SPEF, truncated cuts the tile's fast Liberty
# in half, gds-tile empties the tile cell in the top's GDS.
VIEWS_CORRUPT ?=

views_levels = tsm_tile yabby_tsm
views_corners = slow typical fast
views_modes = func shift
views_source_tsm_tile = $(VIEWS_TILE)
views_source_yabby_tsm = $(VIEWS_TOP)
views_tile_lib_yabby_tsm = $(VIEWS_DIR)/tsm_tile_%.lib
views_files = $(foreach level,$(views_levels),$(addprefix $(VIEWS_DIR)/$(level),.gds .lef .v .spef \
  $(foreach corner,$(views_corners),_$(corner).lib $(foreach mode,$(views_modes),_$(mode)_$(corner).sdc))))

# One session at a time, whatever make's -j: $(1) tool, $(2) script, $(3) log
# name, $(4) level, $(5) settings
views_session = mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) && \
  env LEVEL=$(4) ODB=$(views_source_$(4)).odb VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(VIEWS_WORK) FLOW_HOME=$(FLOW_HOME) $(5) \
  flock $(VIEWS_WORK)/.lock timeout $(VIEWS_TIMEOUT) $(1) -threads 3 -no_init -no_splash -exit flow/scripts/views/$(2).tcl \
  > $(VIEWS_WORK)/$(3).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(3).log; exit 1; }

# GDS, abstract, netlist and parasitics, then the Liberty of each corner and
# the constraints of each mode and corner. The top's timing views read the
# tile's Liberty of their corner.
define views_level
$(VIEWS_DIR)/$(1).gds: $(views_source_$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1).lef $(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1).spef &: $(views_source_$(1)).odb flow/scripts/views/layout.tcl
	$$(call views_session,openroad,layout,layout_$(1),$(1))

$(VIEWS_DIR)/$(1)_%.lib: $(VIEWS_DIR)/$(1).spef $(views_tile_lib_$(1)) flow/scripts/views/model.tcl \
  flow/scripts/views/libraries.tcl constraints/$(1)/func.sdc constraints/ocv.sdc
	$$(call views_session,openroad,model,model_$(1)_$$*,$(1),CORNER=$$*)
endef

define views_mode
$(VIEWS_DIR)/$(1)_$(2)_%.sdc: $(VIEWS_DIR)/$(1).spef $(views_tile_lib_$(1)) flow/scripts/views/sdc.tcl \
  flow/scripts/views/port_slacks.tcl flow/scripts/views/libraries.tcl constraints/$(1)/$(2).sdc constraints/ocv.sdc
	$$(call views_session,openroad,sdc,sdc_$(1)_$(2)_$$*,$(1),MODE=$(2) CORNER=$$* SLACKS=$(VIEWS_WORK)/sdc_$(1)_$(2)_$$*.slacks)
endef

# Port slacks with the Liberty model in a harness, and with the numeric
# constraints on the layout, each against the sign-off run's
define views_compare
$(VIEWS_WORK)/compare_$(1)_%.txt: $(VIEWS_DIR)/$(1)_%.lib $(VIEWS_DIR)/$(1)_func_%.sdc $(VIEWS_DIR)/$(1)_shift_%.sdc \
  $(VIEWS_DIR)/$(1).v $(views_tile_lib_$(1)) flow/scripts/views/compare.tcl flow/scripts/views/port_slacks.tcl flow/scripts/views/libraries.tcl
	$$(call views_session,sta,compare,compare_$(1)_$$*,$(1),CORNER=$$* SIGNOFF_DIR=$(VIEWS_SIGNOFF)/$(1))
endef

$(foreach level,$(views_levels),$(eval $(call views_level,$(level))) \
  $(foreach mode,$(views_modes),$(eval $(call views_mode,$(level),$(mode)))) \
  $(eval $(call views_compare,$(level))))

.PHONY: views views-compare check-views
views: $(views_files)

views-compare: $(foreach level,$(views_levels),$(VIEWS_WORK)/compare_$(level)_slow.txt $(VIEWS_WORK)/compare_$(level)_fast.txt)
	@cat $^

check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) $(if $(VIEWS_CORRUPT),--corrupt $(VIEWS_CORRUPT))
