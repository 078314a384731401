# Static drop of the top with its M9 straps fed at points, a trial beside
# sign-off. Sign-off holds every strap at the supply over its whole length;
# here each strap is fed only every IR_FEED_PITCH um along it, as by rows of
# bumps at that pitch. The run's own figures are in its report.json.
IR_FEED_PITCH ?= 50
IR_FEED_DB ?= $(TOP_FINAL).odb
IR_FEED_THREADS ?= 6
IR_FEED_DIR := $(BUILD)/ir_feed/pitch$(IR_FEED_PITCH)

.PHONY: ir-feed

ir-feed:
	@test -f $(IR_FEED_DB) || { echo "FAIL no database $(IR_FEED_DB)"; exit 1; }
	@mkdir -p $(IR_FEED_DIR)
	FEED_DB=$(IR_FEED_DB) FEED_LAYER=M9 FEED_PITCH=$(IR_FEED_PITCH) FEED_TOML=$(IR_FEED_DIR)/rdu_top_feed.toml \
	  FEED_BASE=signoff/rdu_top.toml FEED_NAME=rdu_top_feed$(IR_FEED_PITCH) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/ir_feed_points.tcl
	signoff run $(IR_FEED_DIR)/rdu_top_feed.toml -j $(IR_FEED_THREADS) --only power,ir --out $(IR_FEED_DIR)/run \
	  | tee $(IR_FEED_DIR)/signoff.txt; exit $${PIPESTATUS[0]}
