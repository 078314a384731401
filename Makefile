# rdu implementation flow

THREADS ?= 8
SHELL := /bin/bash
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
BUILD := build
PLATFORM_TCL := flow/platform.tcl

# Both levels as handed off: each routed database after its timing ECO
# (make tile-eco-gds, make top-eco-gds)
TILE_FINAL := $(BUILD)/rdu_tile/7_eco
TOP_FINAL := $(BUILD)/rdu_top/7_eco

export THREADS FLOW_HOME PYTHON_EXE

.DELETE_ON_ERROR:
.PHONY: FORCE help

help:
	@echo "tile flow:  tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-route tile-final tile-gds tile-eco tile-eco-gds"
	@echo "top flow:   tile-views top-synth top-floorplan top-global-place top-place top-cts top-groute top-route top-final top-gds top-eco top-eco-gds"
	@echo "checks:     checks checks-bad signoff-checks check-gating check-slvt check-utilization check-reset-x check-reset-sync"
	@echo "            check-lines-capture check-clear-crossing check-scan-tie check-scan-tile check-scan-top flat-timing clock-tree-figures power-figures power-breakdown top-check tile-check"
	@echo "            each check has a -bad twin that must fail"
	@echo "hand-off:   handoff handoff-compare flag-pin-table ir-feed"
	@echo "sign-off:   ci signoff release"
	@echo "THREADS=$(THREADS)"

# A stage's stamp holds a hash of its input files and settings. It is written
# only when that hash changes, so a stage runs again on new content and never
# on a newer date alone. Usage: $(call stamp,FILES,SETTINGS) as the recipe of
# a stamp target that depends on FORCE and on the files.
define stamp
@mkdir -p $(dir $@)
@set -e; sums=$$(sha256sum $(1)); \
  hash=$$(printf '%s\n%s\n' "$$sums" '$(2)' | sha256sum | cut -c1-64); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo "$$hash" > $@; echo "inputs changed: $(notdir $@)"; fi
endef

FORCE:

include flow/tile.mk flow/top.mk flow/top_check.mk flow/ci.mk flow/checks.mk flow/flat.mk flow/scan.mk flow/power.mk flow/signoff.mk flow/ir_feed.mk

# Hand-off views, read once the file exists
-include flow/handoff.mk
