# Scan shift simulation of the top's chains over the tile netlists

# Each input may be a database or a netlist (6_final.v). The check builds
# nothing, and a missing input fails it.
SCAN_TOP_DIR := $(BUILD)/scan_top
SCAN_TOP_DB ?= $(BUILD)/rdu_top/3_place.odb
SCAN_TOP_CHAINS ?= $(BUILD)/rdu_top/scan_chains.txt
SCAN_TOP_TILE_DB ?= $(BUILD)/rdu_tile/3_place.odb
SCAN_TOP_TILE_CHAINS ?= $(BUILD)/rdu_tile/scan_chains.txt
SCAN_TOP_THREADS ?= 3
SCAN_TOP_INPUTS = $(SCAN_TOP_DB) $(SCAN_TOP_CHAINS) $(SCAN_TOP_TILE_DB) $(SCAN_TOP_TILE_CHAINS)

.PHONY: check-scan-top check-scan-top-bad

check-scan-top:
	SCAN_THREADS=$(SCAN_TOP_THREADS) scripts/check_scan_top.sh $(SCAN_TOP_DIR)/check $(SCAN_TOP_INPUTS)

# Tile r1c1 left out of chain 6 must bring its pattern out one tile chain
# early, and two swapped flops of chain 17 must fail there. No other chain
# may fail.
check-scan-top-bad:
	@mkdir -p $(SCAN_TOP_DIR)
	SCAN_THREADS=$(SCAN_TOP_THREADS) scripts/check_scan_top.sh $(SCAN_TOP_DIR)/bad $(SCAN_TOP_INPUTS) \
	  tests/cases/check_scan_top/bypass_and_swap.tcl > $(SCAN_TOP_DIR)/bad.log; test $$? -eq 1
	cat $(SCAN_TOP_DIR)/bad.log
	grep -q '^scan shift check: FAIL' $(SCAN_TOP_DIR)/bad.log
	skipped=$$(awk '$$1 == 2' $(SCAN_TOP_TILE_CHAINS) | wc -l); \
	  awk -v skipped=$$skipped '$$1 == "chain" && $$2 == "6" && $$11 == "after" && $$5 - $$12 == skipped' \
	  $(SCAN_TOP_DIR)/bad.log | grep -q .
	grep -Eq '^chain 17 \(fab_clk\): listed ([0-9]+) flops .*, pattern after \1 edges, [1-9][0-9]* mismatches$$' \
	  $(SCAN_TOP_DIR)/bad.log
	grep -q '^chain 17 position 100 .* at ' $(SCAN_TOP_DIR)/bad.log
	test $$(grep -Ec '^chain [0-9]+ \([a-z_]+\): listed ([0-9]+) flops .*, pattern after \1 edges, 0 mismatches$$' \
	  $(SCAN_TOP_DIR)/bad.log) -eq 16
	@echo "the top's scan shift check fails on the bad database, as it must"
