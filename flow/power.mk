# Standard-cell power at full, idle and partial load, and the two ratios

POWER_DIR := $(BUILD)/power
POWER_JOBS ?= 3

# Final netlists and extracted parasitics of both levels. A missing file
# fails the figures.
POWER_TILE_NETLIST ?= $(TILE_FINAL).v
POWER_TILE_SPEF ?= $(TILE_FINAL).spef
POWER_TOP_NETLIST ?= $(BUILD)/rdu_top/6_final.v
POWER_TOP_SPEF ?= $(BUILD)/rdu_top/6_final.spef
POWER_TILE_LEF ?= $(BUILD)/rdu_top/views/rdu_tile.lef
POWER_TILE_LIB ?= $(BUILD)/rdu_top/views/rdu_tile_TT.lib

POWER_ACTIVITY_DIR := $(POWER_DIR)/activity
POWER_ACTIVITY_INPUTS := $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) scripts/power_activity.sh scripts/power_window.sv \
  tests/sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv model/rdu_model.sv tb/rdu_tb_pkg.sv tb/rdu_tb.sv rtl/rdu_pkg.sv
POWER_FIGURES = scripts/power_figures.sh $(1) $(POWER_ACTIVITY_DIR) $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) \
  $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_LEF) $(POWER_TILE_LIB)

.PHONY: power-activity power-figures power-figures-bad power-dev-inputs

# Gate-level runs of the bench on both netlists
power-activity: $(POWER_ACTIVITY_DIR)/done

$(POWER_DIR)/stamps/activity: $(POWER_ACTIVITY_INPUTS) FORCE
	$(call stamp,$(POWER_ACTIVITY_INPUTS),$(POWER_JOBS))

$(POWER_ACTIVITY_DIR)/done: $(POWER_DIR)/stamps/activity
	POWER_JOBS=$(POWER_JOBS) scripts/power_activity.sh $(POWER_ACTIVITY_DIR) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
	  | tee $(POWER_DIR)/activity.log; exit $${PIPESTATUS[0]}
	touch $@

power-figures: $(POWER_ACTIVITY_DIR)/done
	$(call POWER_FIGURES,$(POWER_DIR)/figures)

# The idle run given the workload's activity must fail the idle ratio, and
# only that.
power-figures-bad: $(POWER_ACTIVITY_DIR)/done
	$(call POWER_FIGURES,$(POWER_DIR)/figures_bad) tests/cases/power_figures/idle_reads_full.txt \
	  > $(POWER_DIR)/figures_bad.log; test $$? -eq 1
	cat $(POWER_DIR)/figures_bad.log
	grep -Eq '^idle ratio: 100\.0% of full load \(limit 15%\): FAIL$$' $(POWER_DIR)/figures_bad.log
	grep -Eq '^partial ratio: .*: PASS$$' $(POWER_DIR)/figures_bad.log
	! grep -q 'annotates under' $(POWER_DIR)/figures_bad.log
	grep -q '^power ratios: FAIL$$' $(POWER_DIR)/figures_bad.log
	@echo "the power ratio check fails on the swapped activity, as it must"

# Netlists and placement-estimated parasitics from the clock tree databases,
# for trying out the figures before the levels are routed. Figures on them
# are estimates.
power-dev-inputs:
	@mkdir -p $(POWER_DIR)/dev
	POWER_DB=$(BUILD)/rdu_tile/4_cts.odb POWER_OUT=$(POWER_DIR)/dev/rdu_tile \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/power_dev_inputs.tcl > $(POWER_DIR)/dev/rdu_tile.log
	POWER_DB=$(BUILD)/rdu_top/4_cts.odb POWER_OUT=$(POWER_DIR)/dev/rdu_top POWER_TILE_LIB=$(POWER_TILE_LIB) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/power_dev_inputs.tcl > $(POWER_DIR)/dev/rdu_top.log
