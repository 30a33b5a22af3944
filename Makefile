# Collective reduction engine build

.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3

-include tools/flow.mk
-include tools/checks.mk
-include tools/sim.mk
-include tests/bench.mk
-include model/model.mk

LEVELS := tile engine
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_tile :=
MACRO_LEFS_engine := build/tile/views/cre_tile.lef $(PLATFORM_LEF)/fakeram7_256x256.lef

.PHONY: help
help:
	@echo "make ci                  what CI runs: function checks, both levels through routing, equivalence"
	@echo "make bench               every bench run in the simulator"
	@echo "make model               the protocol models (needs rumur)"
	@echo "make layout-tile         the tile from synthesis to GDS and views"
	@echo "make layout-engine       the top from synthesis to GDS"
	@echo "make signoff             every level rebuilt and signed off, with the project's own checks"

# CI
.PHONY: ci
ci:
	scripts/ci.sh

# FUNCTION
# The bench, its mutants and the lock, from the sources alone.
.PHONY: $(foreach level,$(LEVELS),signoff-function-$(level))
signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/ci/function-$*

# EARLY SIGN-OFF
# Constraints and taps on the placed layout.
.PHONY: $(foreach level,$(LEVELS),early-$(level))
early-tile: build/tile/3_place.def
	signoff run signoff/tile.toml --early build/tile/3_place.def --out build/ci/early-tile

early-engine: build/engine/3_place.def
	signoff run signoff/engine.toml --early build/engine/3_place.def --out build/ci/early-engine

# FLOORPLAN AND SCAN TARGETS
.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level))
check-floorplan-%: build/%/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level $* --def $< --config flow/$*/config.mk \
		--lef $(CELL_LEFS) $(MACRO_LEFS_$*)
