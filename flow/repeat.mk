# Top detailed route twice from one global route, compared

REPEAT_DIR = $(BUILD)/route_repeat
REPEAT_GRT ?= $(top_results)/5_1_grt
# REPEAT_CORRUPT=def adds a via to the second DEF before it is hashed, a bad
# input on which the comparison must fail.
REPEAT_CORRUPT ?=
repeat_results = $(REPEAT_DIR)/$(1)/results/asap7/yabby_tsm/base
repeat_log = $(REPEAT_DIR)/$(1)/logs/asap7/yabby_tsm/base/5_2_route.log

.PHONY: top-route-repeat top-route-repeat-compare
top-route-repeat:
	for run in first second; do \
	  rm -rf $(REPEAT_DIR)/$$run && mkdir -p $(call repeat_results,$$run) && \
	  cp $(REPEAT_GRT).odb $(call repeat_results,$$run)/5_1_grt.odb && \
	  cp $(REPEAT_GRT).sdc $(call repeat_results,$$run)/5_1_grt.sdc && \
	  $(call orfs_at,yabby_tsm,$(REPEAT_DIR)/$$run) $(yabby_tsm_layout_args) $(yabby_tsm_route) do-5_2_route && \
	  ROUTE_ODB=$(call repeat_results,$$run)/5_2_route.odb ROUTE_DEF=$(REPEAT_DIR)/$$run/5_2_route.def \
	    openroad -threads 1 -exit -no_init -no_splash scripts/write_def.tcl > $(REPEAT_DIR)/$$run/write_def.log || exit 1; \
	done
	$(MAKE) --no-print-directory top-route-repeat-compare

top-route-repeat-compare:
	python3 scripts/route_repeat.py --log $(call repeat_log,first) $(call repeat_log,second) \
	  --def $(REPEAT_DIR)/first/5_2_route.def $(REPEAT_DIR)/second/5_2_route.def \
	  $(if $(REPEAT_CORRUPT),--corrupt $(REPEAT_CORRUPT))
