# Both levels from a clean checkout to GDS, sign-off of each level, the
# hand-off views and the project's own checks on the final databases. It
# takes hours and runs outside CI.
#
# Under make -j the stages run in two lanes:
#
#   tile flow (8 threads)
#   tile sign-off (5)       beside  top flow (10)
#   top sign-off (9)        beside  hand-off views (6), then the project's checks (6)
#
# The threads of stages that can run together add up to 15 at most. Each
# stage keeps its own thread count, whatever THREADS or make -j say, so that
# a run repeats exactly. A stage that fails does not stop the others. Only
# those that need its database are skipped, and build/signoff/summary.txt
# gives each stage's times and result, and each level's verdict.

# Each flow keeps one thread count, since the placer and router give other
# results at another. The top's detailed routes take most of its time, and
# it runs alone once the tile's sign-off is done, so it takes 10.
TILE_THREADS ?= 8
TOP_THREADS ?= 10
SIGNOFF_TILE_THREADS ?= 5
SIGNOFF_TOP_THREADS ?= 9
HANDOFF_THREADS ?= 6

# Two checks at a time. The widest are the power activity (POWER_JOBS) and
# the build of the top's scan simulation (SCAN_TOP_THREADS), 3 threads each.
# Every other check takes one, and the flat timing sessions about 5 GB each.
CHECKS_JOBS ?= 2
CHECKS_WIDEST := 3
CHECKS_THREADS := $(shell expr $(CHECKS_JOBS) \* $(CHECKS_WIDEST))

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STAGES := $(SIGNOFF_OUT)/stages
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
RELEASE_STAGES := $(SIGNOFF_OUT)/release_stages
RELEASE_SUMMARY := $(SIGNOFF_OUT)/release_summary.txt
STAGE := scripts/signoff_stages.sh

# Every sub-make writes the top's tile views from the handed-off tile
SIGNOFF_LEVELS := TILE_VIEW_DB=$(TILE_FINAL).odb

# The own checks read the final databases and netlists
FINAL_CHECKS := GATING_TILE=$(TILE_FINAL).v GATING_TOP=$(TOP_FINAL).v \
  SLVT_TILE=$(TILE_FINAL).odb SLVT_TOP=$(TOP_FINAL).odb \
  UTILIZATION_STAGE=route UTILIZATION_TILE=$(TILE_FINAL).odb UTILIZATION_TOP=$(TOP_FINAL).odb \
  SCAN_TILE_DB=$(TILE_FINAL).odb SCAN_TOP_DB=$(TOP_FINAL).odb SCAN_TOP_TILE_DB=$(TILE_FINAL).odb \
  TOP_CHECK_DB=$(TOP_FINAL).odb
FINAL_CHECK_TARGETS := checks check-reset-sync flat-timing clock-tree-figures power-figures check-scan-top \
  top-check top-check-bad

# Hand-off views, once flow/handoff.mk exists
HANDOFF_GOAL := $(if $(wildcard flow/handoff.mk),handoff,handoff-missing)

.PHONY: signoff signoff-start signoff-tile-flow signoff-tile-run signoff-top-flow signoff-top-run signoff-handoff \
  signoff-final-checks signoff-summary signoff-checks handoff-missing

signoff: signoff-summary
	@grep -q '^make signoff: PASS$$' $(SIGNOFF_SUMMARY) || { echo "not signed off, see $(SIGNOFF_SUMMARY)"; exit 1; }

signoff-start:
	$(STAGE) start $(SIGNOFF_STAGES) $(SIGNOFF_SUMMARY)

# Tile to GDS
signoff-tile-flow: signoff-start
	$(STAGE) run $(SIGNOFF_STAGES) tile-flow $(TILE_THREADS) -- \
	  $(MAKE) -j1 THREADS=$(TILE_THREADS) tile-eco-gds

# Tile sign-off, beside the top's flow. Both sign-off runs write their
# figures to runs/signoff.csv, to be committed after the run (CI can't record).
signoff-tile-run: signoff-tile-flow
	$(STAGE) run $(SIGNOFF_STAGES) tile-signoff $(SIGNOFF_TILE_THREADS) --needs tile-flow -- \
	  signoff run signoff/rdu_tile.toml -j $(SIGNOFF_TILE_THREADS) --record --out $(SIGNOFF_OUT)/rdu_tile_signoff

# Top to GDS, on views of the handed-off tile
signoff-top-flow: signoff-tile-flow
	$(STAGE) run $(SIGNOFF_STAGES) top-flow $(TOP_THREADS) --needs tile-flow -- \
	  $(MAKE) -j1 THREADS=$(TOP_THREADS) $(SIGNOFF_LEVELS) top-eco-gds

# Top sign-off. It waits for the tile's run, whose report gives the levels
# check its verdict and vouches for the tile's DRC and LVS on that GDS.
signoff-top-run: signoff-top-flow signoff-tile-run
	$(STAGE) run $(SIGNOFF_STAGES) top-signoff $(SIGNOFF_TOP_THREADS) --needs top-flow -- \
	  signoff run signoff/rdu_top.toml -j $(SIGNOFF_TOP_THREADS) --record --out $(SIGNOFF_OUT)/rdu_top_signoff

# Hand-off views and then the project's checks, beside the top's sign-off
signoff-handoff: signoff-top-flow
	$(STAGE) run $(SIGNOFF_STAGES) handoff $(HANDOFF_THREADS) --needs tile-flow --needs top-flow -- \
	  $(MAKE) -j1 THREADS=$(HANDOFF_THREADS) $(SIGNOFF_LEVELS) $(HANDOFF_GOAL)

signoff-final-checks: signoff-top-flow signoff-handoff
	$(STAGE) run $(SIGNOFF_STAGES) checks $(CHECKS_THREADS) --needs tile-flow --needs top-flow -- \
	  $(MAKE) -j$(CHECKS_JOBS) -k $(SIGNOFF_LEVELS) $(FINAL_CHECKS) POWER_JOBS=$(CHECKS_WIDEST) \
	  SCAN_TOP_THREADS=$(CHECKS_WIDEST) FLAT_THREADS=1 $(FINAL_CHECK_TARGETS)

signoff-summary: signoff-tile-run signoff-top-run signoff-handoff signoff-final-checks
	$(STAGE) summary $(SIGNOFF_STAGES) "make signoff" $(SIGNOFF_SUMMARY) \
	  tile-flow tile-signoff top-flow top-signoff handoff checks

handoff-missing:
	@echo "flow/handoff.mk is missing, so no hand-off views were built"; exit 1

# The project's checks alone, on the final databases as they stand
signoff-checks:
	$(MAKE) -k $(SIGNOFF_LEVELS) $(FINAL_CHECKS) $(FINAL_CHECK_TARGETS)

# Release of both levels after make signoff, on the routed databases as they
# stand: the flow is not run. The release bars compare the figures with
# runs/signoff.csv, which only a recording run writes, and fail on any open
# item. The hand-off views are built whatever the verdicts, because the
# release goes on from the best routed databases while items stay open. The
# tile goes first, since the top's levels check reads the tile's latest run.
RELEASE_AFTER := $(if $(filter signoff,$(MAKECMDGOALS)),signoff-summary)

.PHONY: release release-start release-tile release-top release-handoff release-summary

release: release-summary
	@grep -q '^make release: PASS$$' $(RELEASE_SUMMARY) || { echo "not released clean, see $(RELEASE_SUMMARY)"; exit 1; }

release-start: | $(RELEASE_AFTER)
	$(STAGE) start $(RELEASE_STAGES) $(RELEASE_SUMMARY)

release-tile: release-start
	$(STAGE) run $(RELEASE_STAGES) tile-release $(SIGNOFF_TILE_THREADS) -- \
	  signoff run signoff/rdu_tile.toml -j $(SIGNOFF_TILE_THREADS) --release --out $(SIGNOFF_OUT)/rdu_tile_release

release-top: release-tile
	$(STAGE) run $(RELEASE_STAGES) top-release $(SIGNOFF_TOP_THREADS) -- \
	  signoff run signoff/rdu_top.toml -j $(SIGNOFF_TOP_THREADS) --release --out $(SIGNOFF_OUT)/rdu_top_release

release-handoff: release-start
	$(STAGE) run $(RELEASE_STAGES) handoff $(HANDOFF_THREADS) -- \
	  $(MAKE) -j1 THREADS=$(HANDOFF_THREADS) $(SIGNOFF_LEVELS) $(HANDOFF_GOAL)

release-summary: release-top release-handoff
	$(STAGE) summary $(RELEASE_STAGES) "make release" $(RELEASE_SUMMARY) tile-release top-release handoff
