# rdu_top floorplan and scan targets, and the flag pin table for the channel array

TOP_CHECK_DIR := $(BUILD)/top_check
TOP_TARGETS := flow/top/floorplan_targets.txt
TOP_CHECK = $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_floorplan.tcl

# The checks read the top as it stands and build nothing, so that a stale
# stamp never starts the top's route from here. The placed top by default;
# TOP_CHECK_DB=$(TOP_DIR)/6_final.odb holds the final top to the same table,
# its routed layers included.
TOP_CHECK_DB ?= $(TOP_DIR)/3_place.odb

.PHONY: top-check top-check-bad ci-top flag-pin-table

# The check on one database, $(call top_check,DATABASE)
define top_check
@test -f $(1) || { echo "FAIL no database $(1)"; exit 1; }
@mkdir -p $(TOP_CHECK_DIR)
CHECK_DB=$(1) CHECK_TABLE=$(TOP_TARGETS) $(TOP_CHECK) | tee $(TOP_CHECK_DIR)/check_floorplan.txt; exit $${PIPESTATUS[0]}
endef

# The checker must fail on a table that mirrors column macro 9 like its
# partner, so that the pair's pin edges no longer face each other, and for
# that reason only: $(call top_check_bad,DATABASE)
define top_check_bad
@test -f $(1) || { echo "FAIL no database $(1)"; exit 1; }
@mkdir -p $(TOP_CHECK_DIR)
CHECK_DB=$(1) CHECK_TABLE=tests/cases/check_floorplan/rdu_top_column_macro_turned.txt $(TOP_CHECK) \
  > $(TOP_CHECK_DIR)/check_floorplan_bad.txt; test $$? -eq 1
grep -q '^FAIL place u_plane_store.g_ram\[9\].u_ram.u_macro R0 at .*, expected MY at .*, orientation R0$$' \
  $(TOP_CHECK_DIR)/check_floorplan_bad.txt
grep -q '^floorplan check: FAIL (1)$$' $(TOP_CHECK_DIR)/check_floorplan_bad.txt
@echo "the floorplan check fails on the bad table, as it must"
endef

top-check:
	$(call top_check,$(TOP_CHECK_DB))

top-check-bad:
	$(call top_check_bad,$(TOP_CHECK_DB))

# CI: the top through placement, then both checks on it
ci-top: TOP_ON_ANY_TILE := 1
ci-top: $(TOP_DIR)/3_place.odb
	$(call top_check,$<)
	$(call top_check_bad,$<)

# Flag pin order, from the final top as it stands. The page is committed, so
# the run that made the database must be named, as in FLAG_PIN_RUN=top_route_1.
# FLAG_PIN_STATUS may add a word on that run to the page.
FLAG_PIN_DB ?= $(TOP_FINAL).odb
FLAG_PIN_TABLE := doc/flag_pins.rst
FLAG_PIN_STATUS ?=

flag-pin-table:
	@test -n "$(FLAG_PIN_RUN)" || { echo "FLAG_PIN_RUN must name the run that made $(FLAG_PIN_DB)"; exit 1; }
	@test -f $(FLAG_PIN_DB) || { echo "FAIL no database $(FLAG_PIN_DB)"; exit 1; }
	FLAG_DB=$(FLAG_PIN_DB) FLAG_RUN=$(FLAG_PIN_RUN) FLAG_STATUS="$(FLAG_PIN_STATUS)" FLAG_TABLE=$(FLAG_PIN_TABLE) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/flag_pin_table.tcl
