# Tile timing views against flat timing

# VIEW_CORRUPT=slow-at-fast reads the slow view at the fast corner, a bad
# input on which the script must fail.
VIEW_ACCURACY_OUT ?= $(BUILD)/view_accuracy
VIEW_CORRUPT ?=

.PHONY: view-accuracy
view-accuracy: VIEWS ?= $(top_abstract)
view-accuracy: TILE_OUT ?= $(SIGNOFF_OUT)/tsm_tile
view-accuracy: TOP_OUT ?= $(SIGNOFF_OUT)/yabby_tsm
view-accuracy:
	mkdir -p $(VIEW_ACCURACY_OUT)
	rm -f $(VIEW_ACCURACY_OUT)/*.tsv $(VIEW_ACCURACY_OUT)/table.txt
	for corner in slow fast; do \
	  for step in flat view; do \
	    log=$(VIEW_ACCURACY_OUT)/$${step}_$$corner.log; \
	    STEP=$$step CORNER=$$corner VIEWS=$(VIEWS) TILE_OUT=$(TILE_OUT) TOP_OUT=$(TOP_OUT) \
	      OUT=$(VIEW_ACCURACY_OUT) VIEW_CORRUPT=$(VIEW_CORRUPT) FLOW_HOME=$(FLOW_HOME) \
	      timeout 30m sta -threads 3 -no_init -no_splash -exit scripts/view_accuracy.tcl > $$log 2>&1; \
	    status=$$?; tail -1 $$log; \
	    if [ $$status -ne 0 ]; then exit 1; fi; \
	  done; \
	done
	STEP=table OUT=$(VIEW_ACCURACY_OUT) sta -no_init -no_splash -exit scripts/view_accuracy.tcl \
	  > $(VIEW_ACCURACY_OUT)/table.txt 2>&1; status=$$?; cat $(VIEW_ACCURACY_OUT)/table.txt; exit $$status
