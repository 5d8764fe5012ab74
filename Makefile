# Yabby-TSM build through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
STAGE_TIMEOUT ?= 3h

# Thread count of every stage at both levels
# Placement, repair and detailed routing give a different database at another
# count, so the count is fixed here and not taken from the command line or
# the environment.
FLOW_THREADS := 8
ifneq ($(origin THREADS)$(origin NUM_CORES),undefinedundefined)
$(error THREADS and NUM_CORES are fixed at $(FLOW_THREADS) in the Makefile, so that a rebuild repeats the signed-off databases)
endif

# The platform's list plus DFFHQx4, which has no scan twin. ORFS lets the
# platform overwrite this list, so it goes on make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One flow run at a time in a work folder; orfs runs in the level's build folder
orfs_at = mkdir -p $(2) && flock $(2)/.lock timeout $(STAGE_TIMEOUT) \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(if $($(1)_rtl),VERILOG_FILES='$($(1)_rtl)')
orfs = $(call orfs_at,$(1),$(BUILD)/$(1))
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamps = $(BUILD)/$(1)/stamps

.PHONY: all tile top ci-place FORCE
all: top-place
FORCE:

# Input hashes of a stage
# A stage reruns only when the content of its inputs changes, because its
# .inputs file is rewritten only when one of the hashes differs.
# $(1) level, $(2) stage, $(3) input files, $(4) stages that come first
define inputs
$(call stamps,$(1))/$(2).inputs: FORCE | $(4)
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@echo "settings $(DONT_USE) $($(1)_rtl) threads $(FLOW_THREADS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Other sources for a level, for trials of the flow outside the repository
tsm_tile_rtl = $(TILE_RTL)
yabby_tsm_rtl = $(TOP_RTL)

tile_results = $(call results,tsm_tile)
top_results = $(call results,yabby_tsm)
tile_sources = $(or $(TILE_RTL),$(wildcard rtl/lib/*.sv rtl/tile/*.sv))
top_sources = $(or $(TOP_RTL),$(wildcard rtl/lib/*.sv rtl/top/*.sv rtl/tile/*.sv))
synth_inputs = flow/synth.mk constraints/ocv.sdc
layout_inputs = flow/synth.mk flow/common.mk flow/plan.tcl flow/scripts/scan.tcl flow/scripts/common.tcl

# Tile
top_abstract = $(BUILD)/tsm_tile/abstract
$(eval $(call inputs,tsm_tile,synth,$(synth_inputs) $(tile_sources) \
  flow/tsm_tile/config.mk flow/tsm_tile/hierarchy.tcl $(wildcard constraints/tsm_tile/*.sdc)))
$(eval $(call inputs,tsm_tile,floorplan,$(layout_inputs) flow/tsm_tile/config.mk \
  $(addprefix flow/tsm_tile/,floorplan.tcl hierarchy.tcl pins.tcl pdn.tcl) flow/scripts/scan_swap.tcl \
  $(tile_results)/1_2_yosys.v $(tile_results)/1_2_yosys.sdc,$(call stamps,tsm_tile)/synth))
$(eval $(call inputs,tsm_tile,place,$(layout_inputs) flow/tsm_tile/config.mk \
  flow/tsm_tile/scan_chains.tcl flow/scripts/post_place.tcl flow/scripts/report_place.tcl \
  $(tile_results)/2_floorplan.odb $(tile_results)/2_floorplan.sdc,$(call stamps,tsm_tile)/floorplan))
# The top reads the routed tile's views after its ECO. TILE_VIEWS=3_place or
# 4_cts lets it start while the tile is still being routed.
TILE_VIEWS ?= 6_final
tile_view_stage = $(if $(filter 3_place,$(TILE_VIEWS)),place,$(if $(filter 4_cts,$(TILE_VIEWS)),cts,eco))
tile_view_variant = $(if $(filter eco,$(tile_view_stage)),eco,base)
tile_view_results = $(BUILD)/tsm_tile/results/asap7/tsm_tile/$(tile_view_variant)
$(eval $(call inputs,tsm_tile,abstract,flow/scripts/abstract.tcl constraints/views/tsm_tile.sdc \
  $(tile_view_results)/$(TILE_VIEWS).odb $(tile_view_results)/$(TILE_VIEWS).sdc,$(call stamps,tsm_tile)/$(tile_view_stage)))

$(call stamps,tsm_tile)/synth: $(call stamps,tsm_tile)/synth.inputs
	$(call orfs,tsm_tile) do-yosys-canonicalize do-yosys
	touch $@

$(call stamps,tsm_tile)/floorplan: $(call stamps,tsm_tile)/floorplan.inputs
	$(call orfs,tsm_tile) do-1_synth do-floorplan
	touch $@

$(call stamps,tsm_tile)/place: $(call stamps,tsm_tile)/place.inputs
	$(call orfs,tsm_tile) do-place
	touch $@

# Tile timing views and abstract, one corner a session
$(call stamps,tsm_tile)/abstract: $(call stamps,tsm_tile)/abstract.inputs
	for corner in slow typical fast; do \
	  $(call orfs,tsm_tile) FLOW_VARIANT=$(tile_view_variant) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_VIEWS) ABSTRACT_DIR=$(top_abstract) || exit 1; \
	done
	touch $@

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-check tile-early
tile-synth: $(call stamps,tsm_tile)/synth
tile-floorplan: $(call stamps,tsm_tile)/floorplan
tile-place: $(call stamps,tsm_tile)/place
tile-abstract: $(call stamps,tsm_tile)/abstract
tile: tile-place

tile-check: tile-place
	$(call orfs,tsm_tile) run RUN_SCRIPT=flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(call orfs,tsm_tile) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

tile-early: tile-place
	timeout 30m signoff run signoff/tsm_tile.toml --early $(tile_results)/3_place.odb \
	  --out $(BUILD)/flow/early_tile

# Top
$(eval $(call inputs,yabby_tsm,synth,$(synth_inputs) $(top_sources) \
  flow/yabby_tsm/config.mk flow/yabby_tsm/blackbox.tcl $(wildcard constraints/yabby_tsm/*.sdc)))
$(eval $(call inputs,yabby_tsm,floorplan,$(layout_inputs) flow/yabby_tsm/config.mk flow/yabby_tsm/place.mk \
  $(addprefix flow/yabby_tsm/,floorplan.tcl blackbox.tcl pins.tcl macros.tcl rows.tcl pdn.tcl) flow/scripts/scan_swap.tcl \
  $(top_results)/1_2_yosys.v $(top_results)/1_2_yosys.sdc \
  $(top_abstract)/tsm_tile.lef $(top_abstract)/tsm_tile_slow.lib $(top_abstract)/tsm_tile_fast.lib, \
  $(call stamps,yabby_tsm)/synth $(call stamps,tsm_tile)/abstract))
$(eval $(call inputs,yabby_tsm,place,$(layout_inputs) flow/yabby_tsm/config.mk flow/yabby_tsm/place.mk \
  flow/yabby_tsm/scan_chains.tcl flow/yabby_tsm/regions.tcl flow/yabby_tsm/legalizer.tcl flow/scripts/post_place.tcl flow/scripts/report_place.tcl \
  $(top_results)/2_floorplan.odb $(top_results)/2_floorplan.sdc,$(call stamps,yabby_tsm)/floorplan))

$(call stamps,yabby_tsm)/synth: $(call stamps,yabby_tsm)/synth.inputs
	$(call orfs,yabby_tsm) do-yosys-canonicalize do-yosys
	touch $@

$(call stamps,yabby_tsm)/floorplan: $(call stamps,yabby_tsm)/floorplan.inputs
	$(call orfs,yabby_tsm) TILE_ABSTRACT=$(top_abstract) do-1_synth do-floorplan
	touch $@

$(call stamps,yabby_tsm)/place: $(call stamps,yabby_tsm)/place.inputs
	$(call orfs,yabby_tsm) TILE_ABSTRACT=$(top_abstract) do-place
	touch $@

.PHONY: top-synth top-floorplan top-place top-check top-early
top-synth: $(call stamps,yabby_tsm)/synth
top-floorplan: $(call stamps,yabby_tsm)/floorplan
top-place: $(call stamps,yabby_tsm)/place
top: top-place

top-check: top-place
	$(call orfs,yabby_tsm) TILE_ABSTRACT=$(top_abstract) run RUN_SCRIPT=flow/scripts/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place
	$(call orfs,yabby_tsm) TILE_ABSTRACT=$(top_abstract) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

top-early: top-synth
	timeout 30m signoff run signoff/yabby_tsm.toml --early $(top_results)/1_2_yosys.v \
	  --out $(BUILD)/flow/early_top

include flow/tsm_tile/layout.mk flow/yabby_tsm/layout.mk

# Clock tree, global route, detailed route and finishing of a level
# $(1) level, $(2) stage, $(3) inputs besides the previous stage's database,
# $(4) previous stage, $(5) its database, $(6) flow targets
define layout_stage
$(eval $(call inputs,$(1),$(2),$(3) $(call results,$(1))/$(5).odb $(call results,$(1))/$(5).sdc,$(call stamps,$(1))/$(4)))
$(call stamps,$(1))/$(2): $(call stamps,$(1))/$(2).inputs
	$$(call orfs,$(1)) $$($(1)_layout_args) $$($(1)_cts) $$($(1)_route) $(6)
	touch $$@
endef

cts_inputs = flow/common.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/port_budgets.tcl constraints/ocv.sdc
grt_inputs = flow/common.mk flow/scripts/port_budgets.tcl
route_inputs = flow/common.mk
final_inputs = flow/common.mk

tsm_tile_layout_args =
tile_gds = $(BUILD)/tsm_tile/results/asap7/tsm_tile/eco/6_final.gds
yabby_tsm_layout_args = TILE_ABSTRACT=$(top_abstract) ADDITIONAL_GDS=$(tile_gds)
level_inputs = flow/$(1)/config.mk flow/$(1)/layout.mk $(wildcard flow/$(1)/place.mk constraints/$(1)/*.sdc)
cts_level_inputs = $(call level_inputs,$(1)) $(wildcard flow/$(1)/*_cts.tcl flow/$(1)/clock_lib.tcl flow/$(1)/legalizer.tcl flow/$(1)/port_margin.tcl)
grt_level_inputs = $(call level_inputs,$(1)) $(wildcard flow/$(1)/grt.tcl flow/$(1)/post_grt.tcl flow/$(1)/legalizer.tcl flow/$(1)/port_margin.tcl)

$(foreach level,tsm_tile yabby_tsm,$(eval $(call layout_stage,$(level),cts,$(cts_inputs) $(call cts_level_inputs,$(level)),place,3_place,do-cts)))
$(foreach level,tsm_tile yabby_tsm,$(eval $(call layout_stage,$(level),grt,$(grt_inputs) $(call grt_level_inputs,$(level)),cts,4_cts,do-grt)))
$(foreach level,tsm_tile yabby_tsm,$(eval $(call layout_stage,$(level),route,$(route_inputs) $(call level_inputs,$(level)),grt,5_1_grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)))
$(foreach level,tsm_tile yabby_tsm,$(eval $(call layout_stage,$(level),final,$(final_inputs) $(call level_inputs,$(level)) \
  $(if $(filter yabby_tsm,$(level)),$(tile_gds)),route,5_route,do-finish do-gds)))

.PHONY: tile-cts tile-grt tile-route tile-final top-cts top-grt top-route top-final
tile-cts: $(call stamps,tsm_tile)/cts
tile-grt: $(call stamps,tsm_tile)/grt
tile-route: $(call stamps,tsm_tile)/route
tile-final: $(call stamps,tsm_tile)/final
top-cts: $(call stamps,yabby_tsm)/cts
top-grt: $(call stamps,yabby_tsm)/grt
top-route: $(call stamps,yabby_tsm)/route
top-final: $(call stamps,yabby_tsm)/final

# Tile timing ECO in the flow variant eco
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/eco
$(eval $(call inputs,tsm_tile,eco,flow/scripts/eco_vt.tcl flow/scripts/eco_hold.tcl flow/scripts/eco_lib.tcl flow/scripts/port_budgets.tcl \
  flow/tsm_tile/grt.tcl \
  $(tile_results)/6_final.odb $(tile_results)/6_final.sdc $(tile_results)/6_final.spef,$(call stamps,tsm_tile)/final))
$(call stamps,tsm_tile)/eco: $(call stamps,tsm_tile)/eco.inputs
	mkdir -p $(call eco_results,tsm_tile)
	for ext in odb sdc spef; do cp $(tile_results)/6_final.$$ext $(call eco_results,tsm_tile)/6_0_eco.$$ext; done
	$(call orfs,tsm_tile) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call orfs,tsm_tile) $(tsm_tile_route) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold
	$(call orfs,tsm_tile) $(tsm_tile_route) FLOW_VARIANT=eco do-6_report do-gds
	cp $(call eco_results,tsm_tile)/6_1_fill.sdc $(call eco_results,tsm_tile)/6_final.sdc
	touch $@

.PHONY: tile-eco
tile-eco: $(call stamps,tsm_tile)/eco

# Top ECO stage in its own flow variant, on the previous stage's database
# $(1) variant, $(2) script, $(3) results folder read, $(4) stage before,
# $(5) further inputs, $(6) flow settings for the script's run
top_variant = $(BUILD)/yabby_tsm/results/asap7/yabby_tsm/$(1)
define top_eco_stage
$(eval $(call inputs,yabby_tsm,$(1),$(2) $(5) $(3)/6_final.odb $(3)/6_final.sdc $(3)/6_final.spef $(tile_gds),$(call stamps,yabby_tsm)/$(4)))
$(call stamps,yabby_tsm)/$(1): $(call stamps,yabby_tsm)/$(1).inputs
	mkdir -p $(call top_variant,$(1))
	for ext in odb sdc spef; do cp $(3)/6_final.$$$$ext $(call top_variant,$(1))/6_0_eco.$$$$ext; done
	$$(call orfs,yabby_tsm) $$(yabby_tsm_layout_args) $(6) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=6_0_eco
	$$(call orfs,yabby_tsm) $$(yabby_tsm_layout_args) $$(yabby_tsm_route) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $(call top_variant,$(1))/6_1_fill.sdc $(call top_variant,$(1))/6_final.sdc
	touch $$@

.PHONY: top-$(1)
top-$(1): $(call stamps,yabby_tsm)/$(1)
endef

# Inputs of every top ECO stage
top_eco_inputs = flow/scripts/eco_lib.tcl flow/scripts/port_budgets.tcl constraints/yabby_tsm/func.sdc

# Threshold swaps on the routed top
top_vt = $(call top_variant,vt)
$(eval $(call top_eco_stage,vt,flow/yabby_tsm/eco_vt.tcl,$(top_results),final,$(top_eco_inputs),))

# Clock, slew and timing ECO on the swapped top
top_fix = $(call top_variant,fix)
$(eval $(call top_eco_stage,fix,flow/yabby_tsm/eco_fix.tcl,$(top_vt),vt,\
  $(top_eco_inputs) flow/yabby_tsm/clock_lib.tcl flow/yabby_tsm/grt.tcl,$(yabby_tsm_route)))

# Threshold swaps again for what the ECO's routing moved
top_swap = $(call top_variant,swap)
$(eval $(call top_eco_stage,swap,flow/yabby_tsm/eco_vt.tcl,$(top_fix),fix,$(top_eco_inputs),))

# Closing ECO on the swapped top: clock slew, port skew, data slew from a
# tile, IR drop and hold, each by a rule of flow/yabby_tsm/eco_close.tcl
top_close = $(call top_variant,close)
$(eval $(call top_eco_stage,close,flow/yabby_tsm/eco_close.tcl,$(top_swap),swap,\
  $(top_eco_inputs) flow/yabby_tsm/clock_lib.tcl flow/yabby_tsm/grt.tcl flow/yabby_tsm/weaker_drive.tcl,$(yabby_tsm_route)))

# Routed hold repair for the registers that the closing ECO's clock
# changes made launch earlier
# Sign-off reads this variant's database and GDS.
top_trim = $(call top_variant,trim)
$(eval $(call top_eco_stage,trim,flow/yabby_tsm/eco_trim.tcl,$(top_close),close,\
  $(top_eco_inputs) flow/yabby_tsm/grt.tcl flow/yabby_tsm/weaker_drive.tcl,$(yabby_tsm_route)))

# Closure goals of a level's final database, one corner and mode a session
# ECO_GOALS_CORRUPT=setup asks for 1 ns of setup slack, a bad input on which
# the goals must fail. $(1) level, $(2) variant
ECO_GOALS_CORRUPT ?=
goals_run = failed=0; \
  for mode in func shift; do \
    for corner in slow fast; do \
      $(call orfs,$(1)) $($(1)_layout_args) FLOW_VARIANT=$(2) CORNERS=$$corner ECO_MODE=$$mode \
        ECO_GOALS_CORRUPT=$(ECO_GOALS_CORRUPT) run RUN_SCRIPT=flow/scripts/eco_goals.tcl \
        RUN_LOG_NAME_STEM=goals_$${mode}_$$corner > /dev/null 2>&1 || failed=1; \
    done; \
  done; \
  grep -h 'FLW-100[0-8]' $(BUILD)/$(1)/logs/asap7/$(1)/$(2)/goals_*.log; \
  exit $$failed

.PHONY: tile-goals top-goals
tile-goals: $(call stamps,tsm_tile)/eco
	$(call goals_run,tsm_tile,eco)

top-goals: $(call stamps,yabby_tsm)/trim
	$(call goals_run,yabby_tsm,trim)

# Sign-off of both levels, then flat timing and our own checks
# Both runs use their default folders, where the top's levels check finds
# the tile's.
SIGNOFF_OUT = $(BUILD)/signoff
FLAT_OUT = $(BUILD)/flat

.PHONY: signoff signoff-tile signoff-top flat-timing
signoff-tile: tile-eco
	timeout 4h signoff run signoff/tsm_tile.toml -j 4

signoff-top: top-trim
	timeout 6h signoff run signoff/yabby_tsm.toml -j 8

# FLAT_CORRUPT=tile-reference takes the port budgets' reference register
# over both levels, a bad input on which the script must fail.
FLAT_CORRUPT ?=
flat-timing: TILE_OUT ?= $(SIGNOFF_OUT)/tsm_tile
flat-timing: TOP_OUT ?= $(SIGNOFF_OUT)/yabby_tsm
flat-timing:
	mkdir -p $(FLAT_OUT)
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_CORRUPT=$(FLAT_CORRUPT) FLOW_HOME=$(FLOW_HOME) TILE_OUT=$(TILE_OUT) TOP_OUT=$(TOP_OUT) MODE=$$mode CORNER=$$corner \
	      REPORT=$(FLAT_OUT)/$${mode}_$$corner.rpt timeout 30m sta -threads 2 -no_init -no_splash -exit \
	      scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    tail -2 $(FLAT_OUT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$failed

# The tile's sign-off and goals run beside the top's build, which waits
# only for the tile's views and GDS.
.PHONY: signoff-tile-goals
signoff-tile-goals: $(call stamps,tsm_tile)/eco
	$(MAKE) -j1 -k signoff-tile tile-goals

# The top's sign-off runs only on a top that the first step finished, since
# another make would build a failed stage, such as the tile's ECO, again.
signoff:
	status=0; \
	$(MAKE) -j2 -k signoff-tile-goals top-trim || status=1; \
	if [ $(call stamps,yabby_tsm)/trim -nt $(call stamps,yabby_tsm)/trim.inputs ]; then \
	  $(MAKE) -j1 -k signoff-top top-goals || status=1; \
	else \
	  echo "make signoff: the top was not built, so it has no sign-off run"; status=1; \
	fi; \
	$(MAKE) -k flat-timing checks CHECK_TOP_ODB=$(top_trim)/6_final.odb \
	  CHECK_TILE_ODB=$(call eco_results,tsm_tile)/6_final.odb || status=1; \
	exit $$status

# CI placement and early checks
ci-place: tile-check tile-early top-early

.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(BUILD)/tsm_tile
clean-top:
	rm -rf $(BUILD)/yabby_tsm

include flow/checks.mk
include flow/ci.mk
include flow/views.mk
include flow/repeat.mk
include flow/view_accuracy.mk
