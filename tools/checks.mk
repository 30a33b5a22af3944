# CI's own layout checks: laypnr reports the figures of a stage, and scripts/check_layout.py judges them
# against signoff/pending. Included after tools/flow.mk.

CHECK_LEFS = $(TILE_LEFS) $(MACRO_LEFS_$(1))
CHECK_LIBS_tile = $(foreach vt,R L SL,$(call asap7_libs,$(vt),$(1)))
CHECK_LIBS_engine = $(CHECK_LIBS_tile) build/tile/views/cre_tile_$(if $(filter SS,$(1)),slow,fast).lib \
	$(ASAP7_LIBS)/fakeram7_256x256.lib
CHECK_RC_tile = rc.tcl
CHECK_RC_engine = wire_rc.tcl
CHECK_STAGE_DB_place = 3_place
CHECK_STAGE_DB_route = 6_final

# Arguments: level, stage (place or route), corner.
check_layout_run = CHECK_LEFS="$(call CHECK_LEFS,$(1))" CHECK_LIBS="$(call CHECK_LIBS_$(1),$(3))" \
	CHECK_DB=$(call results,$(1))/$(CHECK_STAGE_DB_$(2)).odb CHECK_SDC=constraints/$(1)_func.sdc \
	CHECK_STAGE=$(2) $(if $(filter route,$(2)),CHECK_SPEF=$(call results,$(1))/6_final.spef) \
	CHECK_RC=$(abspath flow/$(1)/$(CHECK_RC_$(1))) PLATFORM_DIR=$(PLATFORM_DIR) \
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
		--drc build/$(1)/orfs/logs/asap7/cre_$(1)/base/5_2_route.log
endef

$(eval $(call check_layout_level,tile))
$(eval $(call check_layout_level,engine))

build/tile/3_place.def: $(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory def-tile STAGE=3_place

# TOP EQUIVALENCE
# eqcheck proves the top's last netlist (the placed one until the top routes) against its RTL, with the
# tiles and SRAMs as black boxes compared at their pins. Scan is held off, and the scan outputs, which the
# stitching rewires, leave both sides.
EQUIV_ENGINE_DIR = build/engine/equiv
EQUIV_ENGINE_LIBS = $(EQUIV_LIBS) $(ASAP7_LIBS)/fakeram7_256x256.lib
EQUIV_ENGINE_RTL = $(filter-out rtl/cre_tile%.sv rtl/cre_lane.sv rtl/cre_fp_%.sv,$(ENGINE_RTL))

.PHONY: equiv-engine
equiv-engine: scan-netlist-engine
	rm -rf $(EQUIV_ENGINE_DIR) && mkdir -p $(EQUIV_ENGINE_DIR)/in/lib
	for lib in $(EQUIV_ENGINE_LIBS); do \
		name=$$(basename $$lib .gz); \
		case $$lib in *.gz) gzip -dc $$lib > $(EQUIV_ENGINE_DIR)/in/lib/$$name ;; *) cp $$lib $(EQUIV_ENGINE_DIR)/in/lib/$$name ;; esac; \
	done
	$(GATESYN) ref --top cre_engine $(foreach lib,$(EQUIV_ENGINE_LIBS),--lib $(EQUIV_ENGINE_DIR)/in/lib/$(notdir $(lib:.gz=))) \
		--blackbox cre_tile --remove-port scan_out \
		--findings $(EQUIV_ENGINE_DIR)/in/findings.txt -o $(EQUIV_ENGINE_DIR)/in/ref.v $(EQUIV_ENGINE_RTL) rtl/cre_tile.sv \
		> $(EQUIV_ENGINE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_ENGINE_DIR)/ref.log; exit 1; }
	sed -e '/^module cre_engine/,/);/{/^ *scan_out,$$/d}' -e 's/^ *output \[27:0\] scan_out;/ wire [27:0] scan_out;/' \
		$(SCAN_ENGINE_NETLIST) > $(EQUIV_ENGINE_DIR)/in/final.v
	! grep -q "output.*scan_out" $(EQUIV_ENGINE_DIR)/in/final.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/final.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'cre_engine'"; \
	  echo "verilog_design2_top: 'cre_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_ENGINE_LIBS),'in/lib/$(notdir $(lib:.gz=))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_ENGINE_DIR)/job.yaml
	cd $$(realpath $(EQUIV_ENGINE_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	tail -5 eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# The top's global route before the clock tree: the setup slack after its repair on the routes and the
# router's overflow, as groute-engine reports them.
ENGINE_GROUTE_LOG = build/engine/orfs/logs/asap7/cre_engine/base/5_1_grt.log
.PHONY: check-layout-engine-groute
check-layout-engine-groute: $(ENGINE_RESULTS)/5_1_grt.odb
	mkdir -p build/ci
	{ grep -E "^wns max" $(ENGINE_GROUTE_LOG) | tail -1 | awk '{printf "figure setup_wns_ps %.1f\n", $$3 * 1}'; \
	  awk '$$1 == "Router" {print "figure groute_overflow", $$NF}' $(ENGINE_REPORTS)/5_1_grt_layers.txt; \
	} > build/ci/layout-engine-groute.log
	cat build/ci/layout-engine-groute.log
	$(PYTHON) scripts/check_layout.py --level engine --stage groute --log build/ci/layout-engine-groute.log
