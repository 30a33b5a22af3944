# CI's own layout checks: laypnr reports the figures of a placed stage, OpenROAD those of the routed DEF,
# and scripts/check_layout.py judges them against signoff/pending. Included after tools/flow.mk.

CHECK_LEFS = $(TILE_LEFS) $(MACRO_LEFS_$(1))
CHECK_LIBS_tile = $(foreach vt,R L SL,$(call asap7_libs,$(vt),$(1)))
CHECK_LIBS_engine = $(CHECK_LIBS_tile) $(TILE_TIMING_VIEWS)/cre_tile_$(if $(filter SS,$(1)),slow,fast).lib \
	$(ASAP7_LIBS)/fakeram7_256x256.lib
CHECK_RC_tile = rc.tcl
CHECK_RC_engine = wire_rc.tcl
CHECK_SDC_tile ?= constraints/tile$(GRADE)_func.sdc
CHECK_SDC_engine ?= constraints/engine$(GRADE)_func.sdc
CHECK_OUT ?= build/ci$(GRADE)
# A metal-only change's own rule check and its rerouted nets (scripts/change_route.py).
CHANGE_CHECK = build/engine$(GRADE)/change/check.rpt
CHANGE_REROUTED = build/engine$(GRADE)/change/rerouted.txt

# The routed checks read the final DEF in OpenROAD, whose timer sign-off runs. laypnr's timer takes the
# clock arrival at an output budget's -reference_pin on the capture side (early for setup, late for hold,
# with the common path's credit), where sign-off's takes it on the data path's side. On sign-off's own
# SPEF of release 1.3, laypnr read the tile's east_tx_data[31] at +4.8 ps of setup against +27.5, and the
# top's scan_out[8] at +7.3 ps of hold against +35.6. The tile is extracted in the check as sign-off
# extracts it, and the top reads the SPEF of flow/engine/extract.tcl, which equals sign-off's.
CHECK_DEF_tile = build/tile$(GRADE)/final/cre_tile.def
CHECK_DEF_engine = build/engine$(GRADE)/final/cre_engine.def
CHECK_PARASITICS_tile = CHECK_EXTRACT=$(CHECK_OUT)/layout-tile-route-$(1).spef
CHECK_PARASITICS_engine = CHECK_SPEF=$(ENGINE_SPEF)
CHECK_TOOL_place = $(LAYPNR) -no_init
CHECK_TOOL_route = $(OPENROAD) -no_splash -no_init

# Arguments: level, stage (place or route), corner. The fast corner's session gives the timing alone.
check_log = $(CHECK_OUT)/layout-$(1)-$(2)-$(3).log
check_layout_run = CHECK_LEFS="$(call CHECK_LEFS,$(1))" CHECK_LIBS="$(call CHECK_LIBS_$(1),$(3))" \
	$(if $(filter route,$(2)),CHECK_DEF=$(CHECK_DEF_$(1)) $(call CHECK_PARASITICS_$(1),$(3)),CHECK_DB=$(call results,$(1))/3_place.odb) \
	CHECK_SDC=$(CHECK_SDC_$(1)) CHECK_STAGE=$(2) $(if $(filter FF,$(3)),CHECK_TIMING_ONLY=1) \
	CHECK_RC=$(abspath flow/$(1)/$(CHECK_RC_$(1))) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(CHECK_TOOL_$(2)) -threads 4 -exit flow/check_layout.tcl > $(call check_log,$(1),$(2),$(3)) 2>&1 \
	|| { tail -20 $(call check_log,$(1),$(2),$(3)); exit 1; }

define check_layout_level
.PHONY: check-layout-$(1)-place check-layout-$(1)-route
check-layout-$(1)-place: $(call results,$(1))/3_place.odb
	mkdir -p $(CHECK_OUT)
	$$(call check_layout_run,$(1),place,SS)
	$$(call check_layout_run,$(1),place,FF)
	$$(PYTHON) scripts/check_layout.py --level $(1)$(GRADE) --stage place \
		--log $$(call check_log,$(1),place,SS) --fast-log $$(call check_log,$(1),place,FF)

check-layout-$(1)-route: $(CHECK_DEF_$(1))
	mkdir -p $(CHECK_OUT)
	$$(call check_layout_run,$(1),route,SS)
	$$(call check_layout_run,$(1),route,FF)
	$$(PYTHON) scripts/check_layout.py --level $(1)$(GRADE) --stage route \
		--log $$(call check_log,$(1),route,SS) --fast-log $$(call check_log,$(1),route,FF) \
		--drc $(if $(and $(filter engine,$(1)),$(ENGINE_CHANGE)),build/engine$(GRADE)/change/route.log,build/$(1)$(GRADE)/orfs/logs/asap7/cre_$(1)/base/$(if $(filter engine,$(1)),5_4_eco,5_2_route).log) \
		$(if $(and $(filter engine,$(1)),$(ENGINE_CHANGE)),--change-check $(CHANGE_CHECK) --rerouted $(CHANGE_REROUTED))
endef

$(eval $(call check_layout_level,tile))
$(eval $(call check_layout_level,engine))
check-layout-engine-route: $(ENGINE_SPEF)
build/tile$(GRADE)/final/cre_tile.def: views-tile ;

# The routed tile's check must fail on constraints whose outputs are due 30 ps sooner, which sign-off
# reads as a miss of 2.5 ps, and which give the scan outputs no budget. The grade's outputs have 465 ps.
CHECK_BROKEN := build/ci$(GRADE)/broken
TILE_OUTPUT_MAX := $(if $(GRADE),465,500)
TILE_OUTPUT_SOONER := $(if $(GRADE),495,530)
.PHONY: check-layout-tile-route-broken
check-layout-tile-route-broken: $(CHECK_DEF_tile)
	mkdir -p $(CHECK_BROKEN)
	sed -e 's/-max $(TILE_OUTPUT_MAX) \[all_outputs\]/-max $(TILE_OUTPUT_SOONER) [get_ports *_tx_data*]/' \
		-e 's/-min 0 \[all_outputs\]/-min 0 [get_ports *_tx_data*]/' constraints/tile$(GRADE)_func.sdc > $(CHECK_BROKEN)/tile_func.sdc
	test $$(grep -c '\[get_ports \*_tx_data\*\]$$' $(CHECK_BROKEN)/tile_func.sdc) -eq 2
	if $(MAKE) --no-print-directory -o $(CHECK_DEF_tile) check-layout-tile-route CHECK_OUT=$(CHECK_BROKEN) \
		CHECK_SDC_tile=$(CHECK_BROKEN)/tile_func.sdc > $(CHECK_BROKEN)/check.log 2>&1; then \
		echo "check-layout-tile-route-broken: the check passed a bad input"; exit 1; fi
	grep -E "^LAYOUT FAIL (setup_wns_ps|unconstrained_lines)" $(CHECK_BROKEN)/check.log
	test $$(grep -cE "^LAYOUT FAIL (setup_wns_ps|unconstrained_lines)" $(CHECK_BROKEN)/check.log) -eq 2
	@echo "check-layout-tile-route-broken: the bad input failed on setup and on its unconstrained outputs"

# A metal-only change's routed check must fail on its rule check with one corner spacing more, on a
# rerouted net (the change's own check sees what the router misses against held wires).
.PHONY: check-layout-change-broken
check-layout-change-broken:
	@test -f $(CHANGE_CHECK) -a -f $(CHANGE_REROUTED) -a -f $(call check_log,engine,route,SS) || \
		{ echo "check-layout-change-broken: no change check or routed check log, run make change-engine check-layout-engine-route"; exit 1; }
	mkdir -p $(CHECK_BROKEN)
	cp $(CHANGE_CHECK) $(CHECK_BROKEN)/change_check.rpt
	printf 'violation type: Corner Spacing\n\tsrcs: net:%s net:held_net\n\tbbox = (200.0000, 200.0000) - (200.0180, 200.0000) on Layer M3\n' \
		"$$(head -1 $(CHANGE_REROUTED))" >> $(CHECK_BROKEN)/change_check.rpt
	if $(PYTHON) scripts/check_layout.py --level engine --stage route --log $(call check_log,engine,route,SS) \
		--fast-log $(call check_log,engine,route,FF) --drc build/engine$(GRADE)/change/route.log \
		--change-check $(CHECK_BROKEN)/change_check.rpt --rerouted $(CHANGE_REROUTED) > $(CHECK_BROKEN)/change.log 2>&1; then \
		echo "check-layout-change-broken: the check passed a bad input"; exit 1; fi
	grep "^LAYOUT FAIL change_check_violations = 1" $(CHECK_BROKEN)/change.log
	@echo "check-layout-change-broken: the bad input failed on the change's check"

build/tile$(GRADE)/3_place.def: $(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory def-tile STAGE=3_place

# TOP EQUIVALENCE
# eqcheck proves the top's routed netlist, scan stitched, against its RTL, with the tiles and SRAMs as black
# boxes compared at their pins. Scan is held off, and the scan outputs, which the stitching rewires, leave
# both sides. The target reads what final-engine left and runs no layout stage itself.
EQUIV_ENGINE_DIR = build/engine$(GRADE)/equiv
EQUIV_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
EQUIV_ENGINE_LIBS = $(EQUIV_LIBS) $(ASAP7_LIBS)/fakeram7_256x256.lib
EQUIV_ENGINE_RTL = $(filter-out rtl/cre_tile%.sv rtl/cre_lane.sv rtl/cre_fp_%.sv,$(ENGINE_RTL))

# The clock tree step copies each long clock gate (clk_gate_copy_N, from flow/engine/tree.tcl), and eqcheck
# pairs no copy with the RTL (INCONCLUSIVE, exit 2). scripts/gate_copies.py first merges each copy into the
# gate whose clock, enable and test inputs it shares through buffers, and stops on a copy that shares them
# with no gate.
EQUIV_GATE_COPIES := clk_gate_copy_

# The top's spare flops have their D tied low and no reset, and from an arbitrary power-up eqcheck paired some
# of them by behaviour with registers of the RTL (INCONCLUSIVE, exit 2, on the release 1.4 base). The job
# therefore starts from the interface's 16 cycles of reset, after which every spare flop holds 0.
# A metal-only change keeps its spare flops' names, and eqcheck pairs no register with them (INCONCLUSIVE,
# exit 2, on the release 1.4 change). The change stage lists the synthesized register that each used spare
# stands for, and eqcheck's copy of the netlist takes those names.
EQUIV_ENGINE_REGISTERS ?= $(wildcard build/engine$(GRADE)/change/registers.tsv)

# Arguments: folder, netlist. Every step before eqcheck ends the recipe on a fault, and the call leaves
# eqcheck's exit status.
equiv_engine_run = rm -rf $(1) && mkdir -p $(1)/in/lib || exit 1; \
	for lib in $(EQUIV_ENGINE_LIBS); do \
		name=$$(basename $$lib .gz); \
		case $$lib in *.gz) gzip -dc $$lib > $(1)/in/lib/$$name ;; *) cp $$lib $(1)/in/lib/$$name ;; esac || exit 1; \
	done; \
	$(GATESYN) ref --top cre_engine $(foreach lib,$(EQUIV_ENGINE_LIBS),--lib $(1)/in/lib/$(notdir $(lib:.gz=))) \
		--blackbox cre_tile --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(EQUIV_ENGINE_RTL) rtl/cre_tile.sv \
		> $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }; \
	$(PYTHON) scripts/gate_copies.py --lib $(1)/in/lib/*.lib --copy-prefix $(EQUIV_GATE_COPIES) \
		--table $(1)/gate_copies.txt --out $(1)/merged.v $(2) || exit 1; \
	sed -e '/^module cre_engine/,/);/{/^ *scan_out,$$/d}' -e 's/^ *output \[27:0\] scan_out;/ wire [27:0] scan_out;/' \
		$(1)/merged.v > $(1)/in/final.v && rm $(1)/merged.v || exit 1; \
	$(if $(EQUIV_ENGINE_REGISTERS),$(PYTHON) scripts/rename_instances.py --table $(EQUIV_ENGINE_REGISTERS) \
		$(1)/in/final.v $(1)/in/final.v || exit 1;) \
	! grep -q "output.*scan_out" $(1)/in/final.v || { echo "$(1)/in/final.v still has scan_out as an output"; exit 1; }; \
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
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 16"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml || exit 1; \
	( cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1 )

.PHONY: equiv-engine equiv-engine-broken
equiv-engine:
	@test -f $(EQUIV_ENGINE_NETLIST) || { echo "equiv-engine: no $(EQUIV_ENGINE_NETLIST), run make final-engine"; exit 1; }
	@echo "equiv-engine: $(EQUIV_ENGINE_NETLIST)"
	@$(call equiv_engine_run,$(EQUIV_ENGINE_DIR),$(EQUIV_ENGINE_NETLIST)); status=$$?; \
	tail -3 $(EQUIV_ENGINE_DIR)/eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# Bad inputs that must fail: a copy of a link gate whose enable comes from the configuration gate, which
# merges into that gate and must end NOT-EQUIVALENT (exit 1), and a copy enabled by rst_n, which the merge
# must refuse.
EQUIV_BROKEN_DIR = build/engine$(GRADE)/equiv-broken
equiv_move_enable = sed "/ $(EQUIV_GATE_COPIES)0 (/,/;/s/\.ENA([^)]*)/.ENA($(1))/" $(EQUIV_ENGINE_NETLIST) > $(2) && \
	! cmp -s $(EQUIV_ENGINE_NETLIST) $(2)
equiv-engine-broken:
	@test -f $(EQUIV_ENGINE_NETLIST) || { echo "equiv-engine-broken: no $(EQUIV_ENGINE_NETLIST), run make final-engine"; exit 1; }
	@rm -rf $(EQUIV_BROKEN_DIR) && mkdir -p $(EQUIV_BROKEN_DIR)
	@config_enable=$$(grep -A3 '\\u_config\.u_gate\.u_icg ' $(EQUIV_ENGINE_NETLIST) | sed -n 's/.*\.ENA(\([^)]*\)).*/\1/p'); \
	test -n "$$config_enable" || { echo "equiv-engine-broken: no enable net of u_config.u_gate.u_icg"; exit 1; }; \
	$(call equiv_move_enable,$$config_enable,$(EQUIV_BROKEN_DIR)/config_enable.v) || exit 1; \
	$(call equiv_engine_run,$(EQUIV_BROKEN_DIR)/config_enable,$(EQUIV_BROKEN_DIR)/config_enable.v); status=$$?; \
	grep -qx "$(EQUIV_GATE_COPIES)0 u_config.u_gate.u_icg" $(EQUIV_BROKEN_DIR)/config_enable/gate_copies.txt || \
	  { echo "  the copy was not merged into the configuration gate"; exit 1; }; \
	if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_BROKEN_DIR)/config_enable/eqcheck.out; then \
	  echo "  copy on the configuration gate's enable: NOT-EQUIVALENT as it must be (exit 1)"; \
	else echo "  copy on the configuration gate's enable: eqcheck exit $$status, see $(EQUIV_BROKEN_DIR)/config_enable"; exit 1; fi
	@$(call equiv_move_enable,rst_n,$(EQUIV_BROKEN_DIR)/reset_enable.v)
	@if $(PYTHON) scripts/gate_copies.py --lib $(EQUIV_BROKEN_DIR)/config_enable/in/lib/*.lib \
		--copy-prefix $(EQUIV_GATE_COPIES) --out $(EQUIV_BROKEN_DIR)/reset_merged.v $(EQUIV_BROKEN_DIR)/reset_enable.v \
		> $(EQUIV_BROKEN_DIR)/reset_enable.log 2>&1; then \
	  echo "  copy enabled by rst_n: the merge passed a bad input"; exit 1; \
	elif grep -q "FAIL $(EQUIV_GATE_COPIES)0 .*no gate of the RTL" $(EQUIV_BROKEN_DIR)/reset_enable.log; then \
	  echo "  copy enabled by rst_n: the merge refused it"; grep FAIL $(EQUIV_BROKEN_DIR)/reset_enable.log | sed 's/^/    /'; \
	else echo "  copy enabled by rst_n: the merge failed for another reason"; cat $(EQUIV_BROKEN_DIR)/reset_enable.log; exit 1; fi
	@echo "equiv-engine-broken: every bad input failed"

# The top's global route before the clock tree: the setup slack after its repair on the routes and the
# router's overflow, as groute-engine reports them.
ENGINE_GROUTE_LOG = build/engine$(GRADE)/orfs/logs/asap7/cre_engine/base/5_1_grt.log
.PHONY: check-layout-engine-groute
check-layout-engine-groute: $(ENGINE_RESULTS)/5_1_grt.odb
	mkdir -p build/ci$(GRADE)
	{ grep -E "^wns max" $(ENGINE_GROUTE_LOG) | tail -1 | awk '{printf "figure setup_wns_ps %.1f\n", $$3 * 1}'; \
	  awk '$$1 == "Router" {print "figure groute_overflow", $$NF}' $(ENGINE_REPORTS)/5_1_grt_layers.txt; \
	} > build/ci$(GRADE)/layout-engine-groute.log
	cat build/ci$(GRADE)/layout-engine-groute.log
	$(PYTHON) scripts/check_layout.py --level engine$(GRADE) --stage groute --log build/ci$(GRADE)/layout-engine-groute.log
