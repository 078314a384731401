# Standard-cell power at full, idle and partial load, and the two ratios

POWER_DIR ?= $(BUILD)/power
POWER_JOBS ?= 3

# Final netlists and extracted parasitics of both levels. A missing file
# fails the figures.
POWER_TILE_NETLIST ?= $(TILE_FINAL).v
POWER_TILE_SPEF ?= $(TILE_FINAL).spef
POWER_TOP_NETLIST ?= $(TOP_FINAL).v
POWER_TOP_SPEF ?= $(TOP_FINAL).spef
POWER_TILE_LEF ?= $(BUILD)/rdu_top/views/rdu_tile.lef
POWER_TILE_LIB ?= $(BUILD)/rdu_top/views/rdu_tile_TT.lib

POWER_ACTIVITY_DIR := $(POWER_DIR)/activity
POWER_ACTIVITY_INPUTS := $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) scripts/power_activity.sh scripts/power_window.sv \
  tests/sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv model/rdu_model.sv tb/rdu_tb_pkg.sv tb/rdu_tb.sv rtl/rdu_pkg.sv
POWER_FIGURES = scripts/power_figures.sh $(1) $(POWER_ACTIVITY_DIR) $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) \
  $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_LEF) $(POWER_TILE_LIB)

# Where the top's own standard-cell power goes, by class of cell, in each run
# (a report, not a check: it has no limit).
POWER_SCOPE := rdu_power_window/bench/dut

.PHONY: power-breakdown power-activity power-figures power-figures-bad power-figures-bad-idle power-figures-bad-annotation power-dev-inputs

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

power-breakdown: $(POWER_ACTIVITY_DIR)/done
	@mkdir -p $(POWER_DIR)/breakdown
	for run in workload idle partial; do \
	  POWER_NETLIST=$(POWER_TOP_NETLIST) POWER_SPEF=$(POWER_TOP_SPEF) POWER_TABLE=$(POWER_DIR)/breakdown/$$run.txt \
	  POWER_TILE_LEF=$(POWER_TILE_LEF) POWER_TILE_LIB=$(POWER_TILE_LIB) \
	  POWER_ACTIVITY="$$run $(POWER_SCOPE) $(POWER_ACTIVITY_DIR)/$$run.rdu_top.saif" \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/power_breakdown.tcl \
	    > $(POWER_DIR)/breakdown/$$run.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; test $$failed -eq 0
	cat $(POWER_DIR)/breakdown/workload.txt $(POWER_DIR)/breakdown/idle.txt $(POWER_DIR)/breakdown/partial.txt \
	  > $(POWER_DIR)/breakdown/rdu_top.txt
	cat $(POWER_DIR)/breakdown/rdu_top.txt

# Two bad inputs, each of which must fail the figures for its own reason: the
# idle run given the workload's activity fails the idle ratio and nothing
# else, and the idle run given a top activity with three ports and none of the
# top's cells fails on the top's annotation in that run, and on no other
# run's or level's annotation.
power-figures-bad: power-figures-bad-idle power-figures-bad-annotation
	@echo "the power figures fail on both bad inputs, each for its own reason"

power-figures-bad-idle: $(POWER_ACTIVITY_DIR)/done
	$(call POWER_FIGURES,$(POWER_DIR)/figures_bad) tests/cases/power_figures/idle_reads_full.txt \
	  > $(POWER_DIR)/figures_bad.log; test $$? -eq 1
	cat $(POWER_DIR)/figures_bad.log
	grep -Eq '^idle ratio: 100\.0% of full load \(limit 15%\): FAIL$$' $(POWER_DIR)/figures_bad.log
	grep -Eq '^partial ratio: .*: PASS$$' $(POWER_DIR)/figures_bad.log
	! grep -q 'under 95%' $(POWER_DIR)/figures_bad.log
	! grep -q 'power ratios: FAIL (' $(POWER_DIR)/figures_bad.log
	grep -q '^power ratios: FAIL$$' $(POWER_DIR)/figures_bad.log
	@echo "the power ratio check fails on the swapped activity, on the idle ratio alone, as it must"

power-figures-bad-annotation: $(POWER_ACTIVITY_DIR)/done
	$(call POWER_FIGURES,$(POWER_DIR)/figures_bad_annotation) tests/cases/power_figures/idle_top_unannotated.txt \
	  > $(POWER_DIR)/figures_bad_annotation.log; test $$? -eq 1
	cat $(POWER_DIR)/figures_bad_annotation.log
	grep -Eq '^the idle run annotates [0-9.]+% of the pins of rdu_top, under 95%$$' $(POWER_DIR)/figures_bad_annotation.log
	test "$$(grep -c 'under 95%' $(POWER_DIR)/figures_bad_annotation.log)" -eq 1
	! grep -q 'power ratios: FAIL (' $(POWER_DIR)/figures_bad_annotation.log
	grep -q '^power ratios: FAIL$$' $(POWER_DIR)/figures_bad_annotation.log
	@echo "the power ratio check fails on the top's unannotated idle run, on annotation alone, as it must"

# Netlists and placement-estimated parasitics from the clock tree databases,
# for trying out the figures before the levels are routed. Figures on them
# are estimates.
power-dev-inputs:
	@mkdir -p $(POWER_DIR)/dev
	POWER_DB=$(BUILD)/rdu_tile/4_cts.odb POWER_OUT=$(POWER_DIR)/dev/rdu_tile \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/power_dev_inputs.tcl > $(POWER_DIR)/dev/rdu_tile.log
	POWER_DB=$(BUILD)/rdu_top/4_cts.odb POWER_OUT=$(POWER_DIR)/dev/rdu_top POWER_TILE_LIB=$(POWER_TILE_LIB) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/power_dev_inputs.tcl > $(POWER_DIR)/dev/rdu_top.log
