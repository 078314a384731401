# The project's own checks, and the bad inputs that each must refuse

CHECKS_DIR := $(BUILD)/checks
CHECK_OPENROAD = $(OPENROAD) -threads 1 -no_init -no_splash -exit

# The checks read the levels as they stand in the build and build nothing.
# A missing input fails them.
CHECK_TILE_LEF ?= $(BUILD)/rdu_top/views/rdu_tile.lef
GATING_TILE ?= $(BUILD)/rdu_tile/1_synth.v
GATING_TOP ?= $(BUILD)/rdu_top/1_synth.v
SLVT_TILE ?= $(BUILD)/rdu_tile/3_place.odb
SLVT_TOP ?= $(BUILD)/rdu_top/3_place.odb
UTILIZATION_STAGE ?= place
UTILIZATION_TILE ?= $(BUILD)/rdu_tile/3_place.odb
UTILIZATION_TOP ?= $(BUILD)/rdu_top/3_place.odb
UTILIZATION_TABLE := scripts/utilization_targets.txt
SCAN_TILE_DB ?= $(BUILD)/rdu_tile/3_place.odb
SCAN_TILE_CHAINS ?= $(BUILD)/rdu_tile/scan_chains.txt

.PHONY: checks checks-bad check-gating check-gating-bad check-slvt check-slvt-bad check-utilization \
  check-utilization-bad check-reset-x check-reset-x-bad check-lines-capture check-lines-capture-bad \
  check-clear-crossing check-clear-crossing-bad check-scan-tie check-scan-tie-bad check-scan-tile check-scan-tile-bad

checks: check-gating check-slvt check-utilization check-reset-x check-lines-capture check-clear-crossing \
  check-scan-tie check-scan-tile
checks-bad: check-gating-bad check-slvt-bad check-utilization-bad check-reset-x-bad check-lines-capture-bad \
  check-clear-crossing-bad check-scan-tie-bad check-scan-tile-bad

# Clock-gated share of flops
check-gating:
	@mkdir -p $(CHECKS_DIR)
	CHECK_INPUT=$(GATING_TILE) CHECK_COUNTS=$(CHECKS_DIR)/gating_rdu_tile.txt \
	  $(CHECK_OPENROAD) scripts/check_gating.tcl > $(CHECKS_DIR)/gating_rdu_tile.log \
	  || { cat $(CHECKS_DIR)/gating_rdu_tile.log; exit 1; }
	CHECK_INPUT=$(GATING_TOP) CHECK_LEFS=$(CHECK_TILE_LEF) CHECK_TILE_COUNTS=$(CHECKS_DIR)/gating_rdu_tile.txt \
	  $(CHECK_OPENROAD) scripts/check_gating.tcl > $(CHECKS_DIR)/gating.log; \
	  status=$$?; grep -h -v '^\[INFO' $(CHECKS_DIR)/gating_rdu_tile.log $(CHECKS_DIR)/gating.log; exit $$status

# The tile's input registers moved off their gate must take the share under 95%.
check-gating-bad:
	@mkdir -p $(CHECKS_DIR)/gating_bad
	sed -f tests/cases/check_gating/input_registers_ungated.sed $(GATING_TILE) > $(CHECKS_DIR)/gating_bad/rdu_tile.v
	CHECK_INPUT=$(CHECKS_DIR)/gating_bad/rdu_tile.v CHECK_COUNTS=$(CHECKS_DIR)/gating_bad/counts.txt \
	  $(CHECK_OPENROAD) scripts/check_gating.tcl > $(CHECKS_DIR)/gating_bad/rdu_tile.log \
	  || { cat $(CHECKS_DIR)/gating_bad/rdu_tile.log; exit 1; }
	CHECK_INPUT=$(GATING_TOP) CHECK_LEFS=$(CHECK_TILE_LEF) CHECK_TILE_COUNTS=$(CHECKS_DIR)/gating_bad/counts.txt \
	  $(CHECK_OPENROAD) scripts/check_gating.tcl > $(CHECKS_DIR)/gating_bad/gating.log; test $$? -eq 1
	grep -h -v '^\[INFO' $(CHECKS_DIR)/gating_bad/rdu_tile.log $(CHECKS_DIR)/gating_bad/gating.log
	grep -q '^both levels: ' $(CHECKS_DIR)/gating_bad/gating.log
	grep -q '^clock gating: FAIL$$' $(CHECKS_DIR)/gating_bad/gating.log
	@echo "the clock-gating check fails on the bad netlist, as it must"

# SLVT share of cells
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	CHECK_INPUT=$(SLVT_TILE) CHECK_COUNTS=$(CHECKS_DIR)/slvt_rdu_tile.txt \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_rdu_tile.log \
	  || { cat $(CHECKS_DIR)/slvt_rdu_tile.log; exit 1; }
	CHECK_INPUT=$(SLVT_TOP) CHECK_LEFS=$(CHECK_TILE_LEF) CHECK_TILE_COUNTS=$(CHECKS_DIR)/slvt_rdu_tile.txt \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt.log; \
	  status=$$?; grep -h -v '^\[INFO' $(CHECKS_DIR)/slvt_rdu_tile.log $(CHECKS_DIR)/slvt.log; exit $$status

# A tile whose LVT cells all became SLVT must take the share over 28%.
check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	CHECK_TILE_DB=$(SLVT_TILE) BAD_DB=$(CHECKS_DIR)/slvt_bad/rdu_tile.odb \
	  $(CHECK_OPENROAD) tests/cases/check_slvt/lvt_to_slvt.tcl
	CHECK_INPUT=$(CHECKS_DIR)/slvt_bad/rdu_tile.odb CHECK_COUNTS=$(CHECKS_DIR)/slvt_bad/counts.txt \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_bad/rdu_tile.log \
	  || { cat $(CHECKS_DIR)/slvt_bad/rdu_tile.log; exit 1; }
	CHECK_INPUT=$(SLVT_TOP) CHECK_LEFS=$(CHECK_TILE_LEF) CHECK_TILE_COUNTS=$(CHECKS_DIR)/slvt_bad/counts.txt \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_bad/slvt.log; test $$? -eq 1
	grep -h -v '^\[INFO' $(CHECKS_DIR)/slvt_bad/rdu_tile.log $(CHECKS_DIR)/slvt_bad/slvt.log
	grep -q '^both levels: ' $(CHECKS_DIR)/slvt_bad/slvt.log
	grep -q '^SLVT share: FAIL$$' $(CHECKS_DIR)/slvt_bad/slvt.log
	@echo "the SLVT check fails on the bad database, as it must"

# Tile utilization and channels between tiles
UTILIZATION_CHECK = CHECK_STAGE=$(UTILIZATION_STAGE) CHECK_TABLE=$(UTILIZATION_TABLE) \
  $(CHECK_OPENROAD) scripts/check_utilization.tcl

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	CHECK_TILE_DB=$(UTILIZATION_TILE) CHECK_TOP_DB=$(UTILIZATION_TOP) $(UTILIZATION_CHECK) \
	  | tee $(CHECKS_DIR)/utilization.log; exit $${PIPESTATUS[0]}

# A tile with a fifth of its cells removed, and a top with one channel 3 um
# wider, must fail both measures.
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)/utilization_bad
	BAD_DIR=$(CHECKS_DIR)/utilization_bad CHECK_TILE_DB=$(UTILIZATION_TILE) CHECK_TOP_DB=$(UTILIZATION_TOP) \
	  $(CHECK_OPENROAD) tests/cases/check_utilization/bad_databases.tcl
	CHECK_TILE_DB=$(CHECKS_DIR)/utilization_bad/rdu_tile.odb CHECK_TOP_DB=$(CHECKS_DIR)/utilization_bad/rdu_top.odb \
	  $(UTILIZATION_CHECK) > $(CHECKS_DIR)/utilization_bad/utilization.log; test $$? -eq 1
	cat $(CHECKS_DIR)/utilization_bad/utilization.log
	grep -q '^FAIL utilization ' $(CHECKS_DIR)/utilization_bad/utilization.log
	grep -q '^FAIL channel ' $(CHECKS_DIR)/utilization_bad/utilization.log
	@echo "the utilization check fails on the bad databases, as it must"

# Four-state reset of the top's RTL
check-reset-x:
	scripts/check_reset_x.sh $(CHECKS_DIR)/reset_x

# Slot control's error bits without their reset must leave seq_error unknown,
# and so must a clear handshake that the fabric reset never returns to 0.
check-reset-x-bad:
	@mkdir -p $(CHECKS_DIR)
	scripts/check_reset_x.sh $(CHECKS_DIR)/reset_x_bad tests/cases/check_reset_x/error_bits_without_reset.patch \
	  > $(CHECKS_DIR)/reset_x_bad.log; test $$? -eq 1
	cat $(CHECKS_DIR)/reset_x_bad.log
	grep -q '^unknown seq_error' $(CHECKS_DIR)/reset_x_bad.log
	grep -q '^reset-x check: FAIL' $(CHECKS_DIR)/reset_x_bad.log
	@echo "the reset check fails on the RTL without the reset, as it must"
	scripts/check_reset_x.sh $(CHECKS_DIR)/reset_x_bad_clear tests/cases/check_reset_x/clear_restart_never.patch \
	  > $(CHECKS_DIR)/reset_x_bad_clear.log; test $$? -eq 1
	cat $(CHECKS_DIR)/reset_x_bad_clear.log
	grep -q '^seq_error x after a reserved command' $(CHECKS_DIR)/reset_x_bad_clear.log
	grep -q '^reset-x check: FAIL' $(CHECKS_DIR)/reset_x_bad_clear.log
	@echo "the reset check fails when the ERROR clear handshake never leaves its unknown power-up state, as it must"

# LINES reads through compute resets, with part of the line count's reset taken
check-lines-capture:
	scripts/check_lines_capture.sh $(CHECKS_DIR)/lines_capture

# LINES read straight from the synchronizer must return counts never held.
check-lines-capture-bad:
	@mkdir -p $(CHECKS_DIR)
	scripts/check_lines_capture.sh $(CHECKS_DIR)/lines_capture_bad tests/cases/check_lines_capture/lines_read_without_hold.patch \
	  > $(CHECKS_DIR)/lines_capture_bad.log; test $$? -eq 1
	cat $(CHECKS_DIR)/lines_capture_bad.log
	grep -q '^LINES read ' $(CHECKS_DIR)/lines_capture_bad.log
	grep -q '^lines-capture check: FAIL ([0-9]* reads)$$' $(CHECKS_DIR)/lines_capture_bad.log
	@echo "the LINES capture check fails on the RTL without the hold, as it must"

# ERROR clears through fabric resets, with slot control taking the mask unsynchronized
check-clear-crossing:
	scripts/check_clear_crossing.sh $(CHECKS_DIR)/clear_crossing

# A fabric reset that clears the mask at once must move it under slot control.
check-clear-crossing-bad:
	@mkdir -p $(CHECKS_DIR)
	scripts/check_clear_crossing.sh $(CHECKS_DIR)/clear_crossing_bad tests/cases/check_clear_crossing/mask_reset_with_fabric.patch \
	  > $(CHECKS_DIR)/clear_crossing_bad.log; test $$? -eq 1
	cat $(CHECKS_DIR)/clear_crossing_bad.log
	grep -q '^error_clear ' $(CHECKS_DIR)/clear_crossing_bad.log
	grep -q '^fab_clear_mask ' $(CHECKS_DIR)/clear_crossing_bad.log
	grep -q '^clear-crossing check: FAIL ([0-9]*)$$' $(CHECKS_DIR)/clear_crossing_bad.log
	@echo "the clear crossing check fails on the RTL whose fabric reset clears the mask at once, as it must"

# scan_out of the top's RTL at 0 in every cycle, as the chains are stitched
# only in the layout
check-scan-tie:
	scripts/check_scan_tie.sh $(CHECKS_DIR)/scan_tie

# The tile's scan_out tied high, and the fabric chains' scan_out tied high,
# must each fail on the bits that they drive.
check-scan-tie-bad:
	@mkdir -p $(CHECKS_DIR)
	scripts/check_scan_tie.sh $(CHECKS_DIR)/scan_tie_bad_tile tests/cases/check_scan_tie/tile_scan_out_high.patch \
	  > $(CHECKS_DIR)/scan_tie_bad_tile.log; test $$? -eq 1
	cat $(CHECKS_DIR)/scan_tie_bad_tile.log
	grep -q '^scan_out 001111111111111111 at ' $(CHECKS_DIR)/scan_tie_bad_tile.log
	grep -q '^scan-tie check: FAIL ([0-9]*)$$' $(CHECKS_DIR)/scan_tie_bad_tile.log
	@echo "the scan tie check fails on the tile whose scan_out is tied high, as it must"
	scripts/check_scan_tie.sh $(CHECKS_DIR)/scan_tie_bad_fabric tests/cases/check_scan_tie/fabric_scan_out_high.patch \
	  > $(CHECKS_DIR)/scan_tie_bad_fabric.log; test $$? -eq 1
	cat $(CHECKS_DIR)/scan_tie_bad_fabric.log
	grep -q '^scan_out 110000000000000000 at ' $(CHECKS_DIR)/scan_tie_bad_fabric.log
	grep -q '^scan-tie check: FAIL ([0-9]*)$$' $(CHECKS_DIR)/scan_tie_bad_fabric.log
	@echo "the scan tie check fails on the top whose fabric chains' scan_out is tied high, as it must"

# Scan shift through the tile's chains
check-scan-tile:
	scripts/check_scan_tile.sh $(CHECKS_DIR)/scan_tile $(SCAN_TILE_DB) $(SCAN_TILE_CHAINS)

# Two swapped flops in chain 0 and a broken link in chain 2 must fail those
# chains and no other.
check-scan-tile-bad:
	scripts/check_scan_tile.sh $(CHECKS_DIR)/scan_tile_bad $(SCAN_TILE_DB) $(SCAN_TILE_CHAINS) \
	  tests/cases/check_scan_tile/swap_and_break.tcl > $(CHECKS_DIR)/scan_tile_bad.log; test $$? -eq 1
	cat $(CHECKS_DIR)/scan_tile_bad.log
	grep -Eq '^chain 0: [0-9]+ flops, [1-9][0-9]* mismatches$$' $(CHECKS_DIR)/scan_tile_bad.log
	grep -Eq '^chain 2: [0-9]+ flops, [1-9][0-9]* mismatches$$' $(CHECKS_DIR)/scan_tile_bad.log
	grep -Eq '^chain 1: [0-9]+ flops, 0 mismatches$$' $(CHECKS_DIR)/scan_tile_bad.log
	grep -Eq '^chain 3: [0-9]+ flops, 0 mismatches$$' $(CHECKS_DIR)/scan_tile_bad.log
	grep -q '^scan shift check: FAIL' $(CHECKS_DIR)/scan_tile_bad.log
	@echo "the scan shift check fails on the bad netlist, as it must"
