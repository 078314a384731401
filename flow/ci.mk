# Continuous integration: function at both levels, the tile through global
# placement, early sign-off of both levels, and the floorplan targets

CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-early

ci: ci-function ci-tile top-synth ci-early tile-check tile-check-bad check-reset-sync check-reset-sync-bad \
  check-reset-x check-reset-x-bad check-lines-capture check-lines-capture-bad check-clear-crossing \
  check-clear-crossing-bad check-scan-tie check-scan-tie-bad

ci-function:
	signoff run signoff/rdu_tile.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci_tile_function
	signoff run signoff/rdu_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci_top_function

ci-early: ci-tile top-synth
	signoff run signoff/rdu_tile.toml -j $(THREADS) --early $(BUILD)/rdu_tile/3_place.odb --out $(CI_OUT)/ci_tile_early
	signoff run signoff/rdu_top.toml -j $(THREADS) --early $(BUILD)/rdu_top/1_synth.v --out $(CI_OUT)/ci_top_early

# Reset synchronizers reach logic only through a plain flop
.PHONY: check-reset-sync check-reset-sync-bad

check-reset-sync: top-synth
	$(PYTHON_EXE) scripts/check_reset_sync.py $(BUILD)/rdu_top/1_synth.v

check-reset-sync-bad:
	! $(PYTHON_EXE) scripts/check_reset_sync.py tests/cases/check_reset_sync/async_into_logic.v
