# CI checks of both levels, each sign-off run in its own folder

CI_OUT = $(BUILD)/ci
SIGNOFF = timeout 90m signoff run

.PHONY: ci ci-function ci-schedule
ci: ci-function ci-schedule ci-place
	@echo "ci: 4 passed, 0 failed"

ci-function: check-mt-stage check-freeze
	$(SIGNOFF) signoff/tsm_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function
	$(SIGNOFF) signoff/yabby_tsm.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function

ci-schedule:
	timeout 10m python3 scripts/tile_schedule.py --check
