# Both levels from a clean checkout to GDS, sign-off of each level, and the
# project's own checks on the final databases. It takes hours and runs
# outside CI. Every step runs even when one before it fails, and the target
# fails if any did.

SIGNOFF_TILE := $(BUILD)/rdu_tile
SIGNOFF_TOP := $(BUILD)/rdu_top

# The own checks read the final databases and netlists
FINAL_CHECKS := GATING_TILE=$(TILE_FINAL).v GATING_TOP=$(SIGNOFF_TOP)/6_final.v \
  SLVT_TILE=$(TILE_FINAL).odb SLVT_TOP=$(SIGNOFF_TOP)/6_final.odb \
  UTILIZATION_STAGE=route UTILIZATION_TILE=$(TILE_FINAL).odb UTILIZATION_TOP=$(SIGNOFF_TOP)/6_final.odb \
  SCAN_TILE_DB=$(TILE_FINAL).odb SCAN_TOP_DB=$(SIGNOFF_TOP)/6_final.odb SCAN_TOP_TILE_DB=$(TILE_FINAL).odb

.PHONY: signoff signoff-tile signoff-top signoff-checks

signoff:
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-tile:
	$(MAKE) tile-gds
	signoff run signoff/rdu_tile.toml -j $(THREADS)

# The top's tile views come from the routed tile
signoff-top:
	$(MAKE) TILE_VIEW_DB=$(TILE_FINAL).odb top-gds
	signoff run signoff/rdu_top.toml -j $(THREADS)

signoff-checks:
	$(MAKE) -k $(FINAL_CHECKS) checks check-reset-sync flat-timing clock-tree-figures power-figures check-scan-top
