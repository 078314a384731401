# rdu_tile from RTL to placement

TILE_DIR := $(BUILD)/rdu_tile
TILE_REPORTS := $(TILE_DIR)/reports
TILE_LOGS := $(TILE_DIR)/logs
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_RTL ?= rtl/rdu_pkg.sv rtl/rdu_clock_gate.sv rtl/rdu_element.sv $(wildcard rtl/rdu_tile_*.sv) rtl/rdu_tile.sv
TILE_PERIOD_PS := 943
TILE_SDC := constraints/rdu_tile.func.sdc
TILE_SDC_SHIFT := constraints/rdu_tile.shift.sdc
TILE_SETTINGS := flow/tile/settings.tcl
TILE_OPENROAD = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-check tile-check-bad ci-tile

tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-global-place: $(TILE_DIR)/3_1_global_place.odb
tile-place: $(TILE_DIR)/3_place.odb

# Synthesis
TILE_SYNTH_INPUTS := $(TILE_RTL) flow/synth.tcl $(PLATFORM_TCL)

$(TILE_STAMPS)/synth: $(TILE_SYNTH_INPUTS) FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(TILE_PERIOD_PS))

$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/synth
	@mkdir -p $(TILE_LOGS)
	SYNTH_TOP=rdu_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_PERIOD_PS=$(TILE_PERIOD_PS) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE_REPORTS)/synth \
	  $(YOSYS) -q -l $(TILE_LOGS)/1_synth.log -c flow/synth.tcl

# Floorplan, pins, taps, scan flops and power grid
TILE_FLOORPLAN_INPUTS := $(TILE_DIR)/1_synth.v $(TILE_SDC) $(PLATFORM_TCL) $(TILE_SETTINGS) flow/scan_swap.tcl \
  flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/power_grid.tcl

$(TILE_STAMPS)/floorplan: $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TILE_FLOORPLAN_INPUTS),)

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) -log $(TILE_LOGS)/2_floorplan.log flow/tile/floorplan.tcl

# Global placement and scan stitching
TILE_GLOBAL_PLACE_INPUTS := $(TILE_DIR)/2_floorplan.odb $(TILE_SDC) $(PLATFORM_TCL) $(TILE_SETTINGS) flow/scan_stitch.tcl \
  flow/tile/global_place.tcl

$(TILE_STAMPS)/global_place: $(TILE_GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(TILE_GLOBAL_PLACE_INPUTS),)

$(TILE_DIR)/3_1_global_place.odb: $(TILE_STAMPS)/global_place
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) -log $(TILE_LOGS)/3_1_global_place.log flow/tile/global_place.tcl

# Repair and detailed placement
TILE_PLACE_INPUTS := $(TILE_DIR)/3_1_global_place.odb $(TILE_SDC) $(PLATFORM_TCL) $(TILE_SETTINGS) flow/tile/place.tcl \
  flow/picture.tcl flow/picture.py

$(TILE_STAMPS)/place: $(TILE_PLACE_INPUTS) FORCE
	$(call stamp,$(TILE_PLACE_INPUTS),)

$(TILE_DIR)/3_place.odb: $(TILE_STAMPS)/place
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) -log $(TILE_LOGS)/3_place.log flow/tile/place.tcl
	$(PYTHON_EXE) flow/picture.py $(TILE_REPORTS)/3_place.geometry $(TILE_REPORTS)/tile_place.png

# Floorplan and scan targets
TILE_TARGETS := flow/tile/floorplan_targets.txt
TILE_CHECK = $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_floorplan.tcl

tile-check: $(TILE_DIR)/3_place.odb
	CHECK_DB=$< CHECK_TABLE=$(TILE_TARGETS) $(TILE_CHECK) | tee $(TILE_REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

# The checker must fail on a table that moves the row inputs to the east edge,
# and for that reason only.
tile-check-bad: $(TILE_DIR)/3_place.odb
	@mkdir -p $(TILE_REPORTS)
	CHECK_DB=$< CHECK_TABLE=tests/cases/check_floorplan/rdu_tile_row_inputs_east.txt $(TILE_CHECK) \
	  > $(TILE_REPORTS)/check_floorplan_bad.txt; test $$? -eq 1
	grep -q '^FAIL side east ' $(TILE_REPORTS)/check_floorplan_bad.txt
	grep -q '^floorplan check: FAIL (1)$$' $(TILE_REPORTS)/check_floorplan_bad.txt
	@echo "the floorplan check fails on the bad table, as it must"

# CI: through global placement, with the constraint, macro and supply checks
ci-tile: $(TILE_DIR)/3_place.odb tile-check-bad
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) TILE_SDC_SHIFT=$(TILE_SDC_SHIFT) $(TILE_OPENROAD) -log $(TILE_LOGS)/ci_checks.log flow/tile/ci_checks.tcl
	@if sed -n '/^sdc begin/,/^sdc end/p' $(TILE_LOGS)/ci_checks.log | grep -E 'WARNING|ERROR'; then \
	  echo "FAIL the SDC names something that does not exist"; exit 1; fi
	CHECK_DB=$< CHECK_TABLE=$(TILE_TARGETS) $(TILE_CHECK) | tee $(TILE_REPORTS)/check_floorplan_place.txt; exit $${PIPESTATUS[0]}

# Clock tree, routing, fill and GDS
.PHONY: tile-cts tile-route tile-final tile-gds tile-gds-bad

tile-cts: $(TILE_DIR)/4_cts.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds

TILE_CTS_INPUTS := $(TILE_DIR)/3_place.odb $(TILE_SDC) $(PLATFORM_TCL) $(TILE_SETTINGS) flow/tile/cts.tcl

$(TILE_STAMPS)/cts: $(TILE_CTS_INPUTS) FORCE
	$(call stamp,$(TILE_CTS_INPUTS),)

$(TILE_DIR)/4_cts.odb: $(TILE_STAMPS)/cts
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) -log $(TILE_LOGS)/4_cts.log flow/tile/cts.tcl

TILE_ROUTE_INPUTS := $(TILE_DIR)/4_cts.odb $(TILE_SDC) $(PLATFORM_TCL) $(TILE_SETTINGS) flow/tile/route.tcl

$(TILE_STAMPS)/route: $(TILE_ROUTE_INPUTS) FORCE
	$(call stamp,$(TILE_ROUTE_INPUTS),)

$(TILE_DIR)/5_route.odb: $(TILE_STAMPS)/route
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) -log $(TILE_LOGS)/5_route.log flow/tile/route.tcl

TILE_FINAL_INPUTS := $(TILE_DIR)/5_route.odb $(TILE_SDC) $(PLATFORM_TCL) $(TILE_SETTINGS) flow/tile/finish.tcl

$(TILE_STAMPS)/final: $(TILE_FINAL_INPUTS) FORCE
	$(call stamp,$(TILE_FINAL_INPUTS),)

$(TILE_DIR)/6_final.odb: $(TILE_STAMPS)/final
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) -log $(TILE_LOGS)/6_final.log flow/tile/finish.tcl

TILE_GDS_INPUTS := $(TILE_DIR)/6_final.odb flow/gds.py

$(TILE_STAMPS)/gds: $(TILE_GDS_INPUTS) FORCE
	$(call stamp,$(TILE_GDS_INPUTS),)

$(TILE_DIR)/6_final.gds: $(TILE_STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py --def $(TILE_DIR)/6_final.def --top rdu_tile --out $@ \
	  --image $(TILE_REPORTS)/tile_route.png | tee $(TILE_LOGS)/6_gds.log; exit $${PIPESTATUS[0]}

# The stream must fail on a cell that has no layout, and for that reason only.
tile-gds-bad: $(TILE_DIR)/6_final.odb
	@mkdir -p $(TILE_REPORTS)
	sed '0,/ TAPCELL_ASAP7_75t_R /s// TAPCELL_ASAP7_75t_NONE /' $(TILE_DIR)/6_final.def > $(TILE_DIR)/gds_bad.def
	$(PYTHON_EXE) flow/gds.py --def $(TILE_DIR)/gds_bad.def --top rdu_tile --out $(TILE_DIR)/gds_bad.gds \
	  > $(TILE_REPORTS)/gds_bad.txt; test $$? -eq 1
	grep -q '^ERROR cell TAPCELL_ASAP7_75t_NONE has no layout$$' $(TILE_REPORTS)/gds_bad.txt
	grep -q ', errors 1$$' $(TILE_REPORTS)/gds_bad.txt
	@echo "the GDS stream fails on a cell without a layout, as it must"

# Timing ECO on the routed database and its GDS
.PHONY: tile-eco tile-eco-gds

tile-eco: $(TILE_DIR)/7_eco.odb
tile-eco-gds: $(TILE_DIR)/7_eco.gds

TILE_ECO_INPUTS := $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(TILE_SDC) $(PLATFORM_TCL) flow/tile/settings.tcl flow/tile/eco.tcl

$(TILE_STAMPS)/eco: $(TILE_ECO_INPUTS) FORCE
	$(call stamp,$(TILE_ECO_INPUTS),)

$(TILE_DIR)/7_eco.odb: $(TILE_STAMPS)/eco
	TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) $(TILE_OPENROAD) -log $(TILE_LOGS)/7_eco.log flow/tile/eco.tcl

TILE_ECO_GDS_INPUTS := $(TILE_DIR)/7_eco.odb flow/gds.py

$(TILE_STAMPS)/eco_gds: $(TILE_ECO_GDS_INPUTS) FORCE
	$(call stamp,$(TILE_ECO_GDS_INPUTS),)

$(TILE_DIR)/7_eco.gds: $(TILE_STAMPS)/eco_gds
	$(PYTHON_EXE) flow/gds.py --def $(TILE_DIR)/7_eco.def --top rdu_tile --out $@ \
	  --image $(TILE_REPORTS)/tile_eco.png | tee $(TILE_LOGS)/7_eco_gds.log; exit $${PIPESTATUS[0]}

# The netlist, DEF and SPEF come with each database
$(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.spef: $(TILE_DIR)/6_final.odb
$(TILE_DIR)/7_eco.v $(TILE_DIR)/7_eco.def $(TILE_DIR)/7_eco.spef: $(TILE_DIR)/7_eco.odb
