# CI's own layout checks: laypnr reports the figures of a stage, and scripts/check_layout.py judges them
# against signoff/pending. Included after tools/flow.mk.

CHECK_LEFS = $(TILE_LEFS) $(MACRO_LEFS_$(1))
CHECK_LIBS_tile = $(foreach vt,R L SL,$(call asap7_libs,$(vt),$(1)))
CHECK_LIBS_engine = $(CHECK_LIBS_tile) build/tile/views/cre_tile_$(if $(filter SS,$(1)),slow,fast).lib \
	$(ASAP7_LIBS)/fakeram7_256x256.lib
CHECK_STAGE_DB_place = 3_place
CHECK_STAGE_DB_route = 6_final

# Arguments: level, stage (place or route), corner.
check_layout_run = CHECK_LEFS="$(call CHECK_LEFS,$(1))" CHECK_LIBS="$(call CHECK_LIBS_$(1),$(3))" \
	CHECK_DB=$(call results,$(1))/$(CHECK_STAGE_DB_$(2)).odb CHECK_SDC=constraints/$(1)_func.sdc \
	CHECK_STAGE=$(2) $(if $(filter route,$(2)),CHECK_SPEF=$(call results,$(1))/6_final.spef) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -no_init -threads 4 -exit flow/check_layout.tcl > build/ci/layout-$(1)-$(2)-$(3).log 2>&1 \
	|| { tail -20 build/ci/layout-$(1)-$(2)-$(3).log; exit 1; }

define check_layout_level
.PHONY: check-layout-$(1)-place check-layout-$(1)-route
check-layout-$(1)-place: $(call results,$(1))/3_place.odb
	mkdir -p build/ci
	$$(call check_layout_run,$(1),place,SS)
	$$(call check_layout_run,$(1),place,FF)
	$$(PYTHON) scripts/check_layout.py --level $(1) --stage place \
		--log build/ci/layout-$(1)-place-SS.log --fast-log build/ci/layout-$(1)-place-FF.log

check-layout-$(1)-route: $(call results,$(1))/6_final.odb
	mkdir -p build/ci
	$$(call check_layout_run,$(1),route,SS)
	$$(call check_layout_run,$(1),route,FF)
	$$(PYTHON) scripts/check_layout.py --level $(1) --stage route \
		--log build/ci/layout-$(1)-route-SS.log --fast-log build/ci/layout-$(1)-route-FF.log \
		--drc build/$(1)/orfs/reports/asap7/cre_$(1)/base/5_route_drc.rpt
endef

$(eval $(call check_layout_level,tile))
$(eval $(call check_layout_level,engine))

build/tile/3_place.def: $(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory def-tile STAGE=3_place
