# Hand-off views of both levels for chip integration, from their final databases

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps

# Final databases, by their common name (.odb, .v, .spef, .gds)
HANDOFF_TILE ?= $(TILE_FINAL)
HANDOFF_TOP ?= $(TOP_FINAL)
HANDOFF_TILE_DB ?= $(HANDOFF_TILE).odb
HANDOFF_TILE_NETLIST ?= $(HANDOFF_TILE).v
HANDOFF_TILE_SPEF ?= $(HANDOFF_TILE).spef
HANDOFF_TILE_GDS ?= $(HANDOFF_TILE).gds
HANDOFF_TOP_DB ?= $(HANDOFF_TOP).odb
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP).v
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP).spef
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP).gds

HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := $(foreach level,rdu_tile rdu_top,$(foreach mode,func shift,$(HANDOFF_DIR)/$(level).$(mode).sdc))
HANDOFF_LIBRARY_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
HANDOFF_OPENROAD = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
HANDOFF_VIEWS = $(foreach level,rdu_tile rdu_top,$(HANDOFF_DIR)/$(level).lef $(HANDOFF_DIR)/$(level).gds \
  $(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).lib)) \
  $(HANDOFF_SDC)

.PHONY: handoff handoff-tile handoff-top handoff-compare handoff-compare-tile handoff-compare-top handoff-compare-bad \
  handoff-lef-bad

handoff: $(HANDOFF_DIR)/manifest.txt
handoff-tile: $(filter $(HANDOFF_DIR)/rdu_tile%,$(HANDOFF_VIEWS))
handoff-top: $(filter $(HANDOFF_DIR)/rdu_top%,$(HANDOFF_VIEWS))

# Liberty and LEF of the tile
# flow/views.tcl writes them, one session a corner, as for the top's own
# flow. The LEF must have its supply pins on M6 and obstructions on every
# layer the tile routes.
HANDOFF_TILE_VIEW_INPUTS := $(HANDOFF_TILE_DB) $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_NETLIST) constraints/rdu_tile.func.sdc \
  flow/views.tcl flow/handoff_lef.tcl $(PLATFORM_TCL)

$(HANDOFF_STAMPS)/tile_views: $(HANDOFF_TILE_VIEW_INPUTS) FORCE
	$(call stamp,$(HANDOFF_TILE_VIEW_INPUTS),)

$(HANDOFF_DIR)/rdu_tile_SS.lib: $(HANDOFF_STAMPS)/tile_views
	@mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_DESIGN=rdu_tile VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_TILE_DB) VIEW_SPEF=$(HANDOFF_TILE_SPEF) \
	  VIEW_SDC=constraints/rdu_tile.func.sdc VIEW_DIR=$(HANDOFF_DIR) VIEW_CLOCK_TREE=1 \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/rdu_tile_views_$$corner.log flow/views.tcl || exit 1; \
	done
	tclsh flow/handoff_lef.tcl $(HANDOFF_DIR)/rdu_tile.lef rdu_tile M6 $(HANDOFF_TILE_NETLIST) M1 M2 M3 M4 M5 M6

$(HANDOFF_DIR)/rdu_tile.lef $(HANDOFF_DIR)/rdu_tile_TT.lib $(HANDOFF_DIR)/rdu_tile_FF.lib: $(HANDOFF_DIR)/rdu_tile_SS.lib

# Liberty and LEF of the top, over the tile's views above
# The top's SDC drives its clock ports too, so the views read a copy that
# leaves the clocks undriven (flow/handoff_sdc.tcl). The LEF must have its
# supply pins on M9 and obstructions on M1 to M9.
HANDOFF_TOP_VIEW_SDC := $(HANDOFF_WORK)/rdu_top.view.sdc
HANDOFF_TOP_VIEW_INPUTS := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_NETLIST) constraints/rdu_top.func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rdu_tile_$(corner).lib) \
  flow/views.tcl flow/handoff_views.tcl flow/handoff_sdc.tcl flow/handoff_lef.tcl $(PLATFORM_TCL)

$(HANDOFF_STAMPS)/top_views: $(HANDOFF_TOP_VIEW_INPUTS) FORCE
	$(call stamp,$(HANDOFF_TOP_VIEW_INPUTS),)

$(HANDOFF_TOP_VIEW_SDC): constraints/rdu_top.func.sdc flow/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	tclsh flow/handoff_sdc.tcl $< $@

$(HANDOFF_DIR)/rdu_top_SS.lib: $(HANDOFF_STAMPS)/top_views $(HANDOFF_TOP_VIEW_SDC)
	@mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_BLOCK_LIBERTY=$(HANDOFF_DIR)/rdu_tile_$$corner.lib \
	  VIEW_DESIGN=rdu_top VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_TOP_DB) VIEW_SPEF=$(HANDOFF_TOP_SPEF) \
	  VIEW_SDC=$(HANDOFF_TOP_VIEW_SDC) VIEW_DIR=$(HANDOFF_DIR) VIEW_CLOCK_TREE=1 \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/rdu_top_views_$$corner.log flow/handoff_views.tcl || exit 1; \
	done
	tclsh flow/handoff_lef.tcl $(HANDOFF_DIR)/rdu_top.lef rdu_top M9 $(HANDOFF_TOP_NETLIST) M1 M2 M3 M4 M5 M6 M7 M8 M9

$(HANDOFF_DIR)/rdu_top.lef $(HANDOFF_DIR)/rdu_top_TT.lib $(HANDOFF_DIR)/rdu_top_FF.lib: $(HANDOFF_DIR)/rdu_top_SS.lib

# Netlists, without and with supply pins, written from each database. The
# one without must equal the flow's own netlist, which sign-off read.
$(HANDOFF_DIR)/rdu_tile.v: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_NETLIST) flow/handoff_netlists.tcl $(PLATFORM_TCL)
	@mkdir -p $(HANDOFF_LOGS)
	NETLIST_DB=$(HANDOFF_TILE_DB) NETLIST_SOURCE=$(HANDOFF_TILE_NETLIST) NETLIST_OUT=$@ NETLIST_POWER_OUT=$(@:.v=.pg.v) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/rdu_tile_netlists.log flow/handoff_netlists.tcl

$(HANDOFF_DIR)/rdu_top.v: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_NETLIST) flow/handoff_netlists.tcl $(PLATFORM_TCL)
	@mkdir -p $(HANDOFF_LOGS)
	NETLIST_DB=$(HANDOFF_TOP_DB) NETLIST_SOURCE=$(HANDOFF_TOP_NETLIST) NETLIST_OUT=$@ NETLIST_POWER_OUT=$(@:.v=.pg.v) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/rdu_top_netlists.log flow/handoff_netlists.tcl

$(HANDOFF_DIR)/rdu_tile.pg.v: $(HANDOFF_DIR)/rdu_tile.v
$(HANDOFF_DIR)/rdu_top.pg.v: $(HANDOFF_DIR)/rdu_top.v

# GDS
# The tile's is copied. The top's is streamed again from the flow's, with one
# copy of each standard cell and via (see flow/handoff_gds.py), and must hold
# the tile exactly as the tile's own GDS. The plane store macros stay black
# boxes, as the kit has no layout for them.
$(HANDOFF_DIR)/rdu_tile.gds: $(HANDOFF_TILE_GDS) flow/handoff_gds.py
	@mkdir -p $(HANDOFF_LOGS)
	cp $< $@
	$(PYTHON_EXE) flow/handoff_gds.py $@ --top rdu_tile | tee $(HANDOFF_LOGS)/rdu_tile_gds.log; exit $${PIPESTATUS[0]}

$(HANDOFF_DIR)/rdu_top.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_TILE_GDS) flow/handoff_gds.py
	@mkdir -p $(HANDOFF_LOGS)
	$(PYTHON_EXE) flow/handoff_gds.py $@ --top rdu_top --restream $(HANDOFF_TOP_GDS) \
	  $(addprefix --library ,$(HANDOFF_LIBRARY_GDS)) --block rdu_tile=$(HANDOFF_TILE_GDS) \
	  --black-box fakeregfile_128x64 | tee $(HANDOFF_LOGS)/rdu_top_gds.log; exit $${PIPESTATUS[0]}

# Parasitics as extracted by the flow's final stage
$(HANDOFF_DIR)/rdu_tile.spef: $(HANDOFF_TILE_SPEF)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/rdu_top.spef: $(HANDOFF_TOP_SPEF)
	@mkdir -p $(dir $@)
	cp $< $@

# Constraints by level and mode, as sign-off reads them
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# Every view with its size, checksum and source, and the commit it was built at
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "hand-off views, $$(date -u '+%Y-%m-%d %H:%M UTC'), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints || echo ' with local changes')"; \
	  echo "tile: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_NETLIST) $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_GDS)"; \
	  echo "top:  $(HANDOFF_TOP_DB) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_GDS)"; \
	  cd $(HANDOFF_DIR) && for file in rdu_tile.gds rdu_top.gds rdu_tile.lef rdu_top.lef rdu_tile_*.lib rdu_top_*.lib \
	    rdu_tile.v rdu_tile.pg.v rdu_top.v rdu_top.pg.v rdu_tile.spef rdu_top.spef rdu_*.sdc; do \
	    printf '%-22s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16); \
	  done; } > $@
	cat $@

# Each level's boundary, from its netlist and SPEF and through its Liberty
# view in a wrapper, with the same port constraints: setup at SS, hold at FF.
# Paths from the inputs to the level's registers and from its registers to
# the outputs must agree on their worst slack within HANDOFF_TOLERANCE ps.
HANDOFF_COMPARE_DIR := $(HANDOFF_DIR)/compare
HANDOFF_TOLERANCE ?= 5
HANDOFF_STA = sta -threads $(THREADS) -no_init -no_splash -exit

# The top's resets are bound by set_max_delay -ignore_clock_latency, which a
# timing model can't carry, so they are left out.
HANDOFF_COMPARE_EXCLUDE_rdu_top := rst_n fab_rst_n

# $(call handoff_boundary,LEVEL,CORNER,SIDE,VIEW,SDC,BLOCK_VIEWS,DIR)
define handoff_boundary
BOUNDARY_EXCLUDE="$(HANDOFF_COMPARE_EXCLUDE_$(1))" BOUNDARY_SIDE=$(3) BOUNDARY_LEVEL=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_NETLIST=$(HANDOFF_DIR)/$(1).v \
  BOUNDARY_SPEF=$(HANDOFF_DIR)/$(1).spef BOUNDARY_VIEW=$(4) BOUNDARY_SDC=$(5) BOUNDARY_BLOCK_VIEWS="$(6)" \
  BOUNDARY_TABLE=$(7)/$(1)_$(3)_$(2).txt BOUNDARY_REFERENCES=$(7)/$(1)_references_$(2).txt \
  $(HANDOFF_STA) flow/handoff_boundary.tcl > $(7)/$(1)_$(3)_$(2).log 2>&1 || { cat $(7)/$(1)_$(3)_$(2).log; exit 1; }
endef

# $(call handoff_sessions,LEVEL,SS_VIEW,FF_VIEW,SDC,SS_BLOCK_VIEWS,FF_BLOCK_VIEWS,DIR)
define handoff_sessions
@mkdir -p $(7)
$(call handoff_boundary,$(1),SS,netlist,,$(strip $(4)),$(strip $(5)),$(strip $(7)))
$(call handoff_boundary,$(1),SS,view,$(strip $(2)),$(strip $(4)),$(strip $(5)),$(strip $(7)))
$(call handoff_boundary,$(1),FF,netlist,,$(strip $(4)),$(strip $(6)),$(strip $(7)))
$(call handoff_boundary,$(1),FF,view,$(strip $(3)),$(strip $(4)),$(strip $(6)),$(strip $(7)))
endef

# $(call handoff_table,LEVEL,DIR): the table, and the verdict as exit status
handoff_table = COMPARE_LEVEL=$(1) COMPARE_DIR=$(2) COMPARE_TOLERANCE=$(HANDOFF_TOLERANCE) \
  tclsh flow/handoff_compare.tcl > $(2)/$(1).txt; status=$$?; cat $(2)/$(1).txt

HANDOFF_COMPARE_INPUTS := $(HANDOFF_DIR)/manifest.txt flow/handoff_boundary.tcl flow/handoff_compare.tcl

handoff-compare: handoff-compare-tile handoff-compare-top

handoff-compare-tile: $(HANDOFF_COMPARE_INPUTS)
	$(call handoff_sessions,rdu_tile,$(HANDOFF_DIR)/rdu_tile_SS.lib,$(HANDOFF_DIR)/rdu_tile_FF.lib,\
	  constraints/rdu_tile.func.sdc,,,$(HANDOFF_COMPARE_DIR))
	$(call handoff_table,rdu_tile,$(HANDOFF_COMPARE_DIR)); exit $$status

handoff-compare-top: $(HANDOFF_COMPARE_INPUTS) $(HANDOFF_TOP_VIEW_SDC)
	$(call handoff_sessions,rdu_top,$(HANDOFF_DIR)/rdu_top_SS.lib,$(HANDOFF_DIR)/rdu_top_FF.lib,\
	  $(HANDOFF_TOP_VIEW_SDC),$(HANDOFF_DIR)/rdu_tile_SS.lib,$(HANDOFF_DIR)/rdu_tile_FF.lib,$(HANDOFF_COMPARE_DIR))
	$(call handoff_table,rdu_top,$(HANDOFF_COMPARE_DIR)); exit $$status

# The tile's slow view read as its fast one must fail hold at the inputs, by
# far more than the tolerance.
HANDOFF_COMPARE_BAD := $(HANDOFF_DIR)/compare_bad

handoff-compare-bad: $(HANDOFF_COMPARE_INPUTS)
	$(call handoff_sessions,rdu_tile,$(HANDOFF_DIR)/rdu_tile_SS.lib,$(HANDOFF_DIR)/rdu_tile_SS.lib,\
	  constraints/rdu_tile.func.sdc,,,$(HANDOFF_COMPARE_BAD))
	$(call handoff_table,rdu_tile,$(HANDOFF_COMPARE_BAD)); test $$status -eq 1
	grep -Eq '^FF +hold +inputs +\S+ +\S+ +[+-][0-9]{2,}\.[0-9] +FAIL$$' $(HANDOFF_COMPARE_BAD)/rdu_tile.txt
	grep -q '^handoff compare rdu_tile: FAIL$$' $(HANDOFF_COMPARE_BAD)/rdu_tile.txt
	@echo "the comparison fails on the tile's slow view read as its fast one, as it must"

# The tile's abstract without its VDD pin and its M6 obstruction must fail
# the LEF check, for those two reasons.
handoff-lef-bad: $(HANDOFF_DIR)/rdu_tile.lef
	@mkdir -p $(HANDOFF_DIR)/lef_bad
	sed -f tests/cases/handoff/lef_without_vdd_or_m6.sed $< > $(HANDOFF_DIR)/lef_bad/rdu_tile.lef
	! cmp -s $< $(HANDOFF_DIR)/lef_bad/rdu_tile.lef
	tclsh flow/handoff_lef.tcl $(HANDOFF_DIR)/lef_bad/rdu_tile.lef rdu_tile M6 $(HANDOFF_TILE_NETLIST) M1 M2 M3 M4 M5 M6 \
	  > $(HANDOFF_DIR)/lef_bad/check.log; test $$? -eq 1
	cat $(HANDOFF_DIR)/lef_bad/check.log
	grep -q 'no supply pin VDD$$' $(HANDOFF_DIR)/lef_bad/check.log
	grep -q 'no obstruction on M6$$' $(HANDOFF_DIR)/lef_bad/check.log
	@echo "the LEF check fails on an abstract without VDD and the M6 obstruction, as it must"
