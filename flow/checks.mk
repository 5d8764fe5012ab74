# The project's own checks beside the sign-off command: scan shift and
# four-state runs in Icarus, and the targets that the command does not measure.
# CHECK_CORRUPT spoils the input on purpose, to see a check fail: cut, skip or
# gate-test (a clock gate's test enable tied low) for the scan runs, no-reset
# or force-x for the X runs, slvt, utilization, channel or aspect for the
# targets, ir-drop or ir-rail for the IR drop of both levels, and d-pin or
# se-tie (a chain head takes its scan input on D, or its SE is tied high) for
# the scan-path proof. MT_STAGE_RTL puts another port stage into its equivalence proof.
# FREEZE_CORRUPT edits the new copy in the proof against the RTL before 7679f88:
# stepmul-sign zero-extends the narrowed upper words, pairgen-last never sets
# issued_last.

CHECK_DIR ?= $(BUILD)/checks
CHECK_TILE_ODB ?= $(BUILD)/tsm_tile/results/asap7/tsm_tile/base/3_place.odb
CHECK_TILE_FLOORPLAN_ODB ?= $(BUILD)/tsm_tile/results/asap7/tsm_tile/base/2_floorplan.odb
CHECK_TOP_ODB ?= $(BUILD)/yabby_tsm/results/asap7/yabby_tsm/base/3_place.odb
CHECK_TILE_NETLIST ?= $(CHECK_DIR)/tsm_tile.v
CHECK_TOP_NETLIST ?= $(CHECK_DIR)/yabby_tsm.v
CHECK_IR_TILE ?= $(BUILD)/signoff/tsm_tile
CHECK_IR_TOP ?= $(BUILD)/signoff/yabby_tsm
CHECK_CORRUPT ?=
MT_STAGE_RTL ?= rtl/top/tsm_mt_stage.sv
MT_STAGE_DIR = $(BUILD)/formal/mt_stage
FREEZE_CORRUPT ?=
FREEZE_DIR = $(BUILD)/formal/freeze

check_corrupt = $(if $(CHECK_CORRUPT),--corrupt $(CHECK_CORRUPT))
check_netlist = mkdir -p $(@D) && CHECK_ODB=$< CHECK_NETLIST=$@ \
  openroad -exit -no_init -no_splash scripts/write_netlist.tcl > $@.log

.PHONY: checks check-scan-tile check-scan-top check-scan-paths check-xprop check-xprop-tile check-xprop-top \
  check-xprop-tile-netlist check-xprop-top-netlist check-targets check-ir check-mt-stage check-freeze
checks: check-scan-tile check-scan-top check-scan-paths check-xprop check-targets check-ir check-mt-stage \
  check-freeze

$(CHECK_DIR)/tsm_tile.v: $(CHECK_TILE_ODB)
	$(check_netlist)

$(CHECK_DIR)/yabby_tsm.v: $(CHECK_TOP_ODB)
	$(check_netlist)

# Scan shift through every chain
check-scan-tile: $(CHECK_TILE_NETLIST)
	python3 scripts/scan_shift.py --netlist $(CHECK_TILE_NETLIST) --top tsm_tile \
	  --out $(CHECK_DIR)/scan_tile $(check_corrupt)

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	python3 scripts/scan_shift.py --netlist $(CHECK_TOP_NETLIST) --top yabby_tsm \
	  --block tsm_tile=$(CHECK_TILE_NETLIST) --out $(CHECK_DIR)/scan_top $(check_corrupt)

# Scan inputs reach only scan flops whose SE follows scan_en
check-scan-paths: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	python3 scripts/scan_paths.py --netlist $(CHECK_TOP_NETLIST) --top yabby_tsm \
	  --block tsm_tile=$(CHECK_TILE_NETLIST) $(check_corrupt)

# Control outputs known after reset, on the RTL and the netlists of both levels
check-xprop: check-xprop-tile check-xprop-top check-xprop-tile-netlist check-xprop-top-netlist

check-xprop-tile:
	python3 scripts/xprop_check.py --level tsm_tile --out $(CHECK_DIR)/xprop_tile $(check_corrupt)

check-xprop-top:
	python3 scripts/xprop_check.py --level yabby_tsm --out $(CHECK_DIR)/xprop_top $(check_corrupt)

check-xprop-tile-netlist: $(CHECK_TILE_NETLIST)
	python3 scripts/xprop_check.py --level tsm_tile --netlist $(CHECK_TILE_NETLIST) \
	  --out $(CHECK_DIR)/xprop_tile_netlist $(check_corrupt)

check-xprop-top-netlist: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	python3 scripts/xprop_check.py --level yabby_tsm --netlist $(CHECK_TOP_NETLIST) \
	  --block tsm_tile=$(CHECK_TILE_NETLIST) --out $(CHECK_DIR)/xprop_top_netlist $(check_corrupt)

# SLVT share, tile utilization at the start, channels and outline
check-targets:
	TILE_FLOORPLAN_ODB=$(CHECK_TILE_FLOORPLAN_ODB) TILE_ODB=$(CHECK_TILE_ODB) TOP_ODB=$(CHECK_TOP_ODB) \
	  CHECK_CORRUPT=$(CHECK_CORRUPT) openroad -exit -no_init -no_splash scripts/check_targets.tcl

# Static IR drop of tile and top added per rail, from their whole sign-off runs
check-ir:
	python3 scripts/check_ir_sum.py --tile $(CHECK_IR_TILE) --top $(CHECK_IR_TOP) $(check_corrupt)

# Merged-track port stage equal at its ports to the queue it replaced
check-mt-stage:
	test -f '$(MT_STAGE_RTL)'
	mkdir -p $(dir $(MT_STAGE_DIR))
	MT_STAGE_RTL=$(MT_STAGE_RTL) timeout 10m sby -f -d $(MT_STAGE_DIR) tb/formal/mt_stage.sby > $(MT_STAGE_DIR).log 2>&1 || \
	  { tail -4 $(MT_STAGE_DIR).log; exit 1; }
	grep -q '^PASS' $(MT_STAGE_DIR)/status
	tail -1 $(MT_STAGE_DIR).log

# tsm_stepmul and tsm_pairgen equal at their ports to their RTL before 7679f88
check-freeze:
	rm -rf $(FREEZE_DIR)
	mkdir -p $(FREEZE_DIR)
	git show 7679f88^:rtl/top/tsm_stepmul.sv > $(FREEZE_DIR)/tsm_stepmul_old.sv
	git show 7679f88^:rtl/top/tsm_pairgen.sv > $(FREEZE_DIR)/tsm_pairgen_old.sv
	sed -i 's/^module tsm_stepmul /module tsm_stepmul_old /; s/^module tsm_pairgen /module tsm_pairgen_old /' \
	  $(FREEZE_DIR)/tsm_stepmul_old.sv $(FREEZE_DIR)/tsm_pairgen_old.sv
	cp rtl/top/tsm_stepmul.sv rtl/top/tsm_pairgen.sv $(FREEZE_DIR)
	case '$(FREEZE_CORRUPT)' in \
	  '') ;; \
	  stepmul-sign) sed -i "s/{2{upper_\([a-z]*\)\[19\]}}/2'b00/g" $(FREEZE_DIR)/tsm_stepmul.sv && \
	    ! cmp -s rtl/top/tsm_stepmul.sv $(FREEZE_DIR)/tsm_stepmul.sv ;; \
	  pairgen-last) sed -i "s/issued_last <= pair_issue;/issued_last <= 1'b0;/" $(FREEZE_DIR)/tsm_pairgen.sv && \
	    ! cmp -s rtl/top/tsm_pairgen.sv $(FREEZE_DIR)/tsm_pairgen.sv ;; \
	  *) echo 'FREEZE_CORRUPT must be stepmul-sign or pairgen-last'; exit 1 ;; \
	esac
	FREEZE_DIR=$(FREEZE_DIR) timeout 5m sby -f --sequential --prefix $(FREEZE_DIR)/stepmul \
	  tb/formal/freeze_stepmul.sby > $(FREEZE_DIR)/stepmul.log 2>&1 || { tail -4 $(FREEZE_DIR)/stepmul.log; exit 1; }
	FREEZE_DIR=$(FREEZE_DIR) timeout 5m sby -f -d $(FREEZE_DIR)/pairgen \
	  tb/formal/freeze_pairgen.sby > $(FREEZE_DIR)/pairgen.log 2>&1 || { tail -4 $(FREEZE_DIR)/pairgen.log; exit 1; }
	grep -q '^PASS' $(FREEZE_DIR)/stepmul_side0/status
	grep -q '^PASS' $(FREEZE_DIR)/stepmul_side1/status
	grep -q '^PASS' $(FREEZE_DIR)/pairgen/status
	grep -h 'DONE' $(FREEZE_DIR)/stepmul.log $(FREEZE_DIR)/pairgen.log
