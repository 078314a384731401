# rdu_top from RTL to placement, over the tile's views

TOP_DIR := $(BUILD)/rdu_top
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS := $(TOP_DIR)/logs
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_VIEWS := $(TOP_DIR)/views
TOP_RTL ?= rtl/rdu_pkg.sv $(filter-out rtl/rdu_pkg.sv rtl/rdu_tile.sv rtl/rdu_element.sv $(wildcard rtl/rdu_tile_*.sv),$(wildcard rtl/*.sv))
TOP_PERIOD_PS := 943
TOP_SDC := constraints/rdu_top.func.sdc
TOP_OPENROAD = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# Tile views, written from the tile as handed off, with its extracted
# parasitics, once that exists, else from its clock tree or placed database.
# From a built tree the views carry the tile's insertion delay, which the top's
# tree must balance. make signoff names the handed-off tile.
TILE_VIEW_DB ?= $(firstword $(wildcard $(TILE_FINAL).odb $(BUILD)/rdu_tile/4_cts.odb) $(BUILD)/rdu_tile/3_place.odb)
TILE_VIEW_CLOCK_TREE ?= $(if $(findstring 3_place,$(TILE_VIEW_DB)),0,1)
TILE_VIEW_SPEF ?= $(if $(findstring $(TILE_FINAL),$(TILE_VIEW_DB)),$(TILE_FINAL).spef)
TILE_VIEW_SDC ?= constraints/rdu_tile.func.sdc
TILE_LEF := $(TOP_VIEWS)/rdu_tile.lef
TILE_LIBERTY := $(TOP_VIEWS)/rdu_tile_SS.lib
TILE_STUB := $(TOP_VIEWS)/rdu_tile_stub.v

.PHONY: tile-views top-synth top-floorplan top-global-place top-place top-picture

tile-views: $(TILE_LIBERTY)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-global-place: $(TOP_DIR)/3_1_global_place.odb
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_REPORTS)/top_place.png

# Tile views
# One session a corner. The typical view serves power, the slow and fast ones
# timing. The Verilog stub lets synthesis of the top read the tile as the
# black box that its Liberty describes.
TILE_VIEW_INPUTS := $(TILE_VIEW_DB) $(TILE_VIEW_SPEF) $(TILE_VIEW_SDC) flow/views.tcl $(PLATFORM_TCL)

$(TOP_STAMPS)/tile_views: $(TILE_VIEW_INPUTS) FORCE
	$(call stamp,$(TILE_VIEW_INPUTS),$(TILE_VIEW_CLOCK_TREE))

$(TILE_LIBERTY): $(TOP_STAMPS)/tile_views
	@mkdir -p $(TOP_LOGS)
	for corner in SS TT FF; do \
	  VIEW_DESIGN=rdu_tile VIEW_CORNER=$$corner VIEW_DB=$(TILE_VIEW_DB) VIEW_SDC=$(TILE_VIEW_SDC) VIEW_DIR=$(TOP_VIEWS) \
	  VIEW_CLOCK_TREE=$(TILE_VIEW_CLOCK_TREE) $(if $(TILE_VIEW_SPEF),VIEW_SPEF=$(TILE_VIEW_SPEF)) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit -log $(TOP_LOGS)/tile_views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(YOSYS) -q -p "read_liberty -lib $(TILE_LIBERTY); write_verilog -blackboxes $(TILE_STUB)"

$(TILE_LEF) $(TILE_STUB) $(TOP_VIEWS)/rdu_tile_FF.lib: $(TILE_LIBERTY)

# Synthesis of the top's own logic
TOP_SYNTH_INPUTS := $(TOP_RTL) sim/fakeregfile_128x64.sv $(TILE_STUB) $(TILE_LIBERTY) flow/synth.tcl $(PLATFORM_TCL)

$(TOP_STAMPS)/synth: $(TOP_SYNTH_INPUTS) FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_PERIOD_PS))

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS)
	SYNTH_TOP=rdu_top SYNTH_FILES="$(TOP_RTL) sim/fakeregfile_128x64.sv $(TILE_STUB)" SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) \
	SYNTH_BLACKBOXES="rdu_tile fakeregfile_128x64" \
	SYNTH_MACRO_LIBERTY="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(TILE_LIBERTY)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_REPORTS)/synth \
	  $(YOSYS) -q -l $(TOP_LOGS)/1_synth.log -c flow/synth.tcl

# Floorplan, tiles, macros, taps, scan flops, pins and power grid
TOP_FLOORPLAN_INPUTS := $(TOP_DIR)/1_synth.v $(TILE_LEF) $(PLATFORM_TCL) flow/scan_swap.tcl \
  flow/top/floorplan.tcl flow/top/pins.tcl flow/top/power_grid.tcl

$(TOP_STAMPS)/floorplan: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),)

# The top is laid out only over views of the handed-off tile. On a clean tree
# the views would come from the placed tile, so stop and say what to build.
# TOP_ON_ANY_TILE=1 lets a trial go on over the views as they stand.
TOP_ON_ANY_TILE ?= 0

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@test "$(TILE_VIEW_DB)" = "$(TILE_FINAL).odb" || test "$(TOP_ON_ANY_TILE)" = 1 || { \
	  echo "the top's tile views come from $(TILE_VIEW_DB), not the handed-off tile $(TILE_FINAL).odb:"; \
	  echo "run make tile-eco-gds first, or make signoff, or set TOP_ON_ANY_TILE=1 for a trial"; exit 1; }
	TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_DIR)/1_synth.v TILE_LEF=$(TILE_LEF) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/2_floorplan.log flow/top/floorplan.tcl

# Global placement and scan stitching
TOP_GLOBAL_PLACE_INPUTS := $(TOP_DIR)/2_floorplan.odb $(TOP_SDC) $(TILE_LIBERTY) $(PLATFORM_TCL) flow/top/global_place.tcl \
  flow/scan_stitch.tcl flow/top/scan_stitch.tcl

$(TOP_STAMPS)/global_place: $(TOP_GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(TOP_GLOBAL_PLACE_INPUTS),)

$(TOP_DIR)/3_1_global_place.odb: $(TOP_STAMPS)/global_place
	TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_LIBERTY=$(TILE_LIBERTY) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/3_1_global_place.log flow/top/global_place.tcl

# Repair and detailed placement
TOP_PLACE_INPUTS := $(TOP_DIR)/3_1_global_place.odb $(TOP_SDC) $(TILE_LIBERTY) $(PLATFORM_TCL) flow/top/place.tcl

$(TOP_STAMPS)/place: $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$(TOP_PLACE_INPUTS),)

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place
	TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_LIBERTY=$(TILE_LIBERTY) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/3_place.log flow/top/place.tcl

# Picture of the placed top
$(TOP_REPORTS)/top_place.png: $(TOP_DIR)/3_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_FILE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -log $(TOP_LOGS)/top_picture.log flow/top/picture.tcl

# Clock trees and global route
.PHONY: top-cts top-groute

top-cts: $(TOP_DIR)/4_cts.odb
top-groute: $(TOP_DIR)/5_1_grt.odb

TOP_CTS_INPUTS := $(TOP_DIR)/3_place.odb $(TOP_SDC) $(TILE_LIBERTY) $(TOP_VIEWS)/rdu_tile_FF.lib $(PLATFORM_TCL) \
  flow/top/settings.tcl flow/top/cts.tcl flow/top/clock_balance.tcl

$(TOP_STAMPS)/cts: $(TOP_CTS_INPUTS) FORCE
	$(call stamp,$(TOP_CTS_INPUTS),)

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/cts
	TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_VIEW_DIR=$(TOP_VIEWS) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/4_cts.log flow/top/cts.tcl

TOP_GROUTE_INPUTS := $(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TILE_LIBERTY) $(TOP_VIEWS)/rdu_tile_FF.lib $(PLATFORM_TCL) \
  flow/top/settings.tcl flow/top/route.tcl flow/top/clock_balance.tcl

$(TOP_STAMPS)/groute: $(TOP_GROUTE_INPUTS) FORCE
	$(call stamp,$(TOP_GROUTE_INPUTS),)

$(TOP_DIR)/5_1_grt.odb: $(TOP_STAMPS)/groute
	QT_QPA_PLATFORM=offscreen TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_VIEW_DIR=$(TOP_VIEWS) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/5_1_grt.log flow/top/route.tcl

# Detailed route, fill and GDS
.PHONY: top-route top-final top-gds

top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

TOP_ROUTE_INPUTS := $(TOP_DIR)/5_1_grt.odb $(TOP_SDC) $(PLATFORM_TCL) flow/top/settings.tcl flow/top/detail_route.tcl

$(TOP_STAMPS)/route: $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$(TOP_ROUTE_INPUTS),)

$(TOP_DIR)/5_route.odb: $(TOP_STAMPS)/route
	TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_VIEW_DIR=$(TOP_VIEWS) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/5_route.log flow/top/detail_route.tcl

TOP_FINAL_INPUTS := $(TOP_DIR)/5_route.odb $(TOP_SDC) $(PLATFORM_TCL) flow/top/settings.tcl flow/top/finish.tcl

$(TOP_STAMPS)/final: $(TOP_FINAL_INPUTS) FORCE
	$(call stamp,$(TOP_FINAL_INPUTS),)

$(TOP_DIR)/6_final.odb: $(TOP_STAMPS)/final
	TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_VIEW_DIR=$(TOP_VIEWS) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/6_final.log flow/top/finish.tcl

# The tiles are streamed from their own GDS. The plane store macros have no
# layout in the kit and stay black boxes, as sign-off reads them.
TOP_GDS_INPUTS := $(TOP_DIR)/6_final.odb $(TILE_FINAL).gds $(TILE_LEF) flow/gds.py

$(TOP_STAMPS)/gds: $(TOP_GDS_INPUTS) FORCE
	$(call stamp,$(TOP_GDS_INPUTS),)

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py --def $(TOP_DIR)/6_final.def --top rdu_top --out $@ \
	  --lef $(TILE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --gds $(TILE_FINAL).gds --black-box fakeregfile_128x64 \
	  --image $(TOP_REPORTS)/top_route.png | tee $(TOP_LOGS)/6_gds.log; exit $${PIPESTATUS[0]}

# Timing ECO on the routed database and its GDS
.PHONY: top-eco top-eco-gds

top-eco: $(TOP_DIR)/7_eco.odb
top-eco-gds: $(TOP_DIR)/7_eco.gds

TOP_ECO_INPUTS := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SDC) $(TILE_LIBERTY) $(TOP_VIEWS)/rdu_tile_FF.lib \
  $(PLATFORM_TCL) flow/top/settings.tcl flow/top/clock_balance.tcl flow/top/eco.tcl

$(TOP_STAMPS)/eco: $(TOP_ECO_INPUTS) FORCE
	$(call stamp,$(TOP_ECO_INPUTS),)

# eco.tcl writes 7_eco.*, which the recipe renames to 7_eco_route.*, the
# rerouted database; the Vt pass (eco_vt.tcl) then writes the final 7_eco.*.
$(TOP_DIR)/7_eco_route.odb: $(TOP_STAMPS)/eco
	TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_VIEW_DIR=$(TOP_VIEWS) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/7_eco.log flow/top/eco.tcl
	for ext in spef v def odb; do mv -f $(TOP_DIR)/7_eco.$$ext $(TOP_DIR)/7_eco_route.$$ext; done

$(TOP_DIR)/7_eco_route.v $(TOP_DIR)/7_eco_route.def $(TOP_DIR)/7_eco_route.spef: $(TOP_DIR)/7_eco_route.odb

TOP_ECO_VT_INPUTS := $(TOP_DIR)/7_eco_route.odb $(TOP_DIR)/7_eco_route.spef $(TOP_SDC) $(TILE_LIBERTY) \
  $(TOP_VIEWS)/rdu_tile_FF.lib $(PLATFORM_TCL) flow/top/settings.tcl flow/top/eco_vt.tcl

$(TOP_STAMPS)/eco_vt: $(TOP_ECO_VT_INPUTS) FORCE
	$(call stamp,$(TOP_ECO_VT_INPUTS),)

$(TOP_DIR)/7_eco.odb: $(TOP_STAMPS)/eco_vt
	TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TILE_VIEW_DIR=$(TOP_VIEWS) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/7_eco_vt.log flow/top/eco_vt.tcl

TOP_ECO_GDS_INPUTS := $(TOP_DIR)/7_eco.odb $(TILE_FINAL).gds $(TILE_LEF) flow/gds.py

$(TOP_STAMPS)/eco_gds: $(TOP_ECO_GDS_INPUTS) FORCE
	$(call stamp,$(TOP_ECO_GDS_INPUTS),)

$(TOP_DIR)/7_eco.gds: $(TOP_STAMPS)/eco_gds
	$(PYTHON_EXE) flow/gds.py --def $(TOP_DIR)/7_eco.def --top rdu_top --out $@ \
	  --lef $(TILE_LEF) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --gds $(TILE_FINAL).gds --black-box fakeregfile_128x64 \
	  --image $(TOP_REPORTS)/top_eco.png | tee $(TOP_LOGS)/7_eco_gds.log; exit $${PIPESTATUS[0]}

# The netlist, DEF and SPEF come with each database
$(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb
$(TOP_DIR)/7_eco.v $(TOP_DIR)/7_eco.def $(TOP_DIR)/7_eco.spef: $(TOP_DIR)/7_eco.odb
