# Flat timing of the top over its tiles, and the clock trees of both levels

FLAT_DIR := $(BUILD)/flat
FLAT_TILE_NETLIST ?= $(TILE_FINAL).v
FLAT_TILE_SPEF ?= $(TILE_FINAL).spef
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_SDC ?= constraints/rdu_top.func.sdc
FLAT_TILE_SDC ?= constraints/rdu_tile.func.sdc
FLAT_LIMITS ?= signoff/rdu_tile.limits.toml signoff/rdu_top.limits.toml

# sta gains little from more threads here. Each session takes about 5 GB, and
# make -j2 runs the two corners side by side.
FLAT_THREADS ?= 1
FLAT_STA = sta -threads $(FLAT_THREADS) -no_init -no_splash -exit
FLAT_INPUTS = FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)

.PHONY: flat-timing flat-timing-SS flat-timing-FF flat-timing-bad flat-timing-bad-period flat-timing-bad-spef \
  flat-timing-bad-reference \
  clock-tree-figures clock-tree-figures-bad

# Setup at SS, hold at FF
flat-timing: flat-timing-SS flat-timing-FF

flat-timing-SS flat-timing-FF: flat-timing-%:
	@mkdir -p $(FLAT_DIR)/$*
	$(FLAT_INPUTS) FLAT_CORNER=$* FLAT_SDC=$(FLAT_SDC) FLAT_REPORTS=$(FLAT_DIR)/$* \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$*/flat_timing.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(FLAT_DIR)/$*/flat_timing.log; exit $$status

# A compute clock of 643 ps must fail setup, with every net annotated. A tile
# left out of the parasitics must fail annotation, with every name found. An
# SDC whose port budgets name no reference register must stop the check.
flat-timing-bad: flat-timing-bad-period flat-timing-bad-spef flat-timing-bad-reference

flat-timing-bad-period:
	@mkdir -p $(FLAT_DIR)/bad_period
	sed -f tests/cases/flat_timing/period_643.sed $(FLAT_SDC) > $(FLAT_DIR)/bad_period/rdu_top.func.sdc
	grep -q -- '-period 643 ' $(FLAT_DIR)/bad_period/rdu_top.func.sdc
	$(FLAT_INPUTS) FLAT_CORNER=SS FLAT_SDC=$(FLAT_DIR)/bad_period/rdu_top.func.sdc FLAT_REPORTS=$(FLAT_DIR)/bad_period \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad_period/flat_timing.log 2>&1; test $$? -eq 1
	grep -v '^Warning' $(FLAT_DIR)/bad_period/flat_timing.log
	grep -q '^parasitics: top, and tiles 16 of 16, 0 unmatched names' $(FLAT_DIR)/bad_period/flat_timing.log
	grep -q '^annotation: 0 unannotated nets, 0 partially annotated' $(FLAT_DIR)/bad_period/flat_timing.log
	grep -Eq '^failed: setup slack -[0-9.]+ ps$$' $(FLAT_DIR)/bad_period/flat_timing.log
	grep -q '^flat timing: FAIL$$' $(FLAT_DIR)/bad_period/flat_timing.log
	@echo "flat timing fails on the 643 ps clock, on setup alone, as it must"

flat-timing-bad-spef:
	@mkdir -p $(FLAT_DIR)/bad_spef
	$(FLAT_INPUTS) FLAT_CORNER=FF FLAT_SDC=$(FLAT_SDC) FLAT_REPORTS=$(FLAT_DIR)/bad_spef \
	  FLAT_ANNOTATED_TILES="$$(grep -v '^#' tests/cases/flat_timing/tiles_without_r2c1.txt)" \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad_spef/flat_timing.log 2>&1; test $$? -eq 1
	grep -v '^Warning' $(FLAT_DIR)/bad_spef/flat_timing.log
	grep -q '^parasitics: top, and tiles 15 of 16, 0 unmatched names' $(FLAT_DIR)/bad_spef/flat_timing.log
	grep -Eq '^annotation: [1-9][0-9]* unannotated nets' $(FLAT_DIR)/bad_spef/flat_timing.log
	grep -Eq '^failed: 1 tiles without parasitics, [0-9]+ nets not annotated' $(FLAT_DIR)/bad_spef/flat_timing.log
	grep -q '^flat timing: FAIL$$' $(FLAT_DIR)/bad_spef/flat_timing.log
	@echo "flat timing fails with one tile left out of the parasitics, as it must"

flat-timing-bad-reference:
	@mkdir -p $(FLAT_DIR)/bad_reference
	sed -f tests/cases/flat_timing/no_mean_arrival.sed $(FLAT_SDC) > $(FLAT_DIR)/bad_reference/rdu_top.func.sdc
	! grep -q at_mean_arrival $(FLAT_DIR)/bad_reference/rdu_top.func.sdc
	$(FLAT_INPUTS) FLAT_CORNER=SS FLAT_SDC=$(FLAT_DIR)/bad_reference/rdu_top.func.sdc FLAT_REPORTS=$(FLAT_DIR)/bad_reference \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad_reference/flat_timing.log 2>&1; test $$? -eq 1
	grep -v '^Warning' $(FLAT_DIR)/bad_reference/flat_timing.log
	grep -q 'calls no at_mean_arrival' $(FLAT_DIR)/bad_reference/flat_timing.log
	grep -q '^flat timing: FAIL$$' $(FLAT_DIR)/bad_reference/flat_timing.log
	@echo "flat timing stops on port budgets without a reference register, as it must"

# Insertion delay and skew, tile alone and top flat, at SS and FF
CLOCK_TREE_DIR := $(FLAT_DIR)/clock_tree
CLOCK_TREE_TABLE := $(FLAT_DIR)/clock_tree_figures.txt
CLOCK_TREE_RUNS := rdu_tile_SS rdu_tile_FF rdu_top_SS rdu_top_FF
CLOCK_TREE = CLOCK_LIMITS="$(FLAT_LIMITS)" $(FLAT_STA) scripts/clock_tree_figures.tcl

clock-tree-figures: $(addprefix $(CLOCK_TREE_DIR)/,$(addsuffix .txt,$(CLOCK_TREE_RUNS)))
	awk 'FNR > 1 || NR == 1' $^ > $(CLOCK_TREE_TABLE)
	cat $(CLOCK_TREE_TABLE)

$(CLOCK_TREE_DIR)/rdu_tile_%.txt: FORCE
	@mkdir -p $(CLOCK_TREE_DIR)
	$(FLAT_INPUTS) CLOCK_LEVEL=rdu_tile FLAT_CORNER=$* CLOCK_SDC=$(FLAT_TILE_SDC) CLOCK_TABLE=$@ \
	  $(CLOCK_TREE) > $(@:.txt=.log) 2>&1 || { cat $(@:.txt=.log); exit 1; }

$(CLOCK_TREE_DIR)/rdu_top_%.txt: FORCE
	@mkdir -p $(CLOCK_TREE_DIR)
	$(FLAT_INPUTS) CLOCK_LEVEL=rdu_top FLAT_CORNER=$* CLOCK_SDC=$(FLAT_SDC) CLOCK_TABLE=$@ \
	  $(CLOCK_TREE) > $(@:.txt=.log) 2>&1 || { cat $(@:.txt=.log); exit 1; }

# A missing tile SPEF, a clock on the reset input (no register clocked) and a
# limits file with a skew limit must each fail the tile's run, for that reason.
CLOCK_TREE_BAD := $(FLAT_DIR)/clock_tree_bad
CLOCK_TREE_TILE_SS = $(FLAT_INPUTS) CLOCK_LEVEL=rdu_tile FLAT_CORNER=SS CLOCK_SDC=$(FLAT_TILE_SDC)

clock-tree-figures-bad:
	@mkdir -p $(CLOCK_TREE_BAD)
	$(CLOCK_TREE_TILE_SS) FLAT_TILE_SPEF=$(CLOCK_TREE_BAD)/no_such.spef CLOCK_TABLE=$(CLOCK_TREE_BAD)/missing_spef.txt \
	  $(CLOCK_TREE) > $(CLOCK_TREE_BAD)/missing_spef.log 2>&1; test $$? -eq 1
	cat $(CLOCK_TREE_BAD)/missing_spef.log
	grep -q '^error: missing input: FLAT_TILE_SPEF ' $(CLOCK_TREE_BAD)/missing_spef.log
	$(CLOCK_TREE_TILE_SS) CLOCK_SDC=tests/cases/clock_tree_figures/clock_on_reset.sdc CLOCK_TABLE=$(CLOCK_TREE_BAD)/no_register.txt \
	  $(CLOCK_TREE) > $(CLOCK_TREE_BAD)/no_register.log 2>&1; test $$? -eq 1
	grep -v '^Warning' $(CLOCK_TREE_BAD)/no_register.log
	grep -q '^error: no register found$$' $(CLOCK_TREE_BAD)/no_register.log
	$(CLOCK_TREE_TILE_SS) CLOCK_TABLE=$(CLOCK_TREE_BAD)/skew_limit.txt CLOCK_LIMITS=tests/cases/clock_tree_figures/skew_limit.toml \
	  $(FLAT_STA) scripts/clock_tree_figures.tcl > $(CLOCK_TREE_BAD)/skew_limit.log 2>&1; test $$? -eq 1
	cat $(CLOCK_TREE_BAD)/skew_limit.log
	grep -q 'states a clock limit that this script does not hold' $(CLOCK_TREE_BAD)/skew_limit.log
	grep -q '^clock tree figures: FAIL$$' $(CLOCK_TREE_BAD)/missing_spef.log
	grep -q '^clock tree figures: FAIL$$' $(CLOCK_TREE_BAD)/no_register.log
	grep -q '^clock tree figures: FAIL$$' $(CLOCK_TREE_BAD)/skew_limit.log
	@echo "the clock tree figures fail on each bad input, as they must"
