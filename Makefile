# Collective reduction engine build

.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3

# GRADES
# The 1.35 GHz part builds the levels tile and engine. GRADE=_g145 builds the 1.45 GHz grade from the same
# sources into the levels tile_g145 and engine_g145: their own constraints, flow settings, sign-off
# configurations and build folders. A target whose name ends in _g145 is that target of the grade.
GRADE ?=
export GRADE

# Both parts' tops are laid out from the RTL, and the scan check shifts the top's final database. Release
# 1.4's metal-only change on its frozen base (base/, base.mk, the change stage) is no longer built: it runs
# at commit dffa27e, where the RTL is the base's.
ENGINE_FROM_BASE :=
SCAN_ENGINE_DB := build/engine$(GRADE)/orfs/results/asap7/cre_engine/base/6_final.odb

-include tools/flow.mk
-include tools/checks.mk
-include tools/sim.mk
-include tools/flat.mk
-include tools/handoff.mk
-include tests/bench.mk
-include model/model.mk
-include base.mk

LEVELS := tile engine
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_tile :=
MACRO_LEFS_engine := build/tile$(GRADE)/views/cre_tile.lef $(PLATFORM_LEF)/fakeram7_256x256.lef
# The tile's Liberty views that sign-off of the top, the top's routed check and the hand-off read. The 1.35 GHz
# part's are those that its top was laid out on; the grade's are written on sign-off's extraction of the tile
# (tools/flow.mk, views-tile), beside the views that its top was laid out on.
TILE_TIMING_VIEWS := build/tile$(GRADE)/views$(if $(GRADE),/timing)

.PHONY: help
help:
	@echo "make ci                  what CI runs: function checks, both levels through routing, equivalence"
	@echo "make bench               every bench run in the simulator"
	@echo "make model               the protocol models (needs rumur)"
	@echo "make layout-tile         the tile from synthesis to GDS and views"
	@echo "make layout-engine       the top from synthesis to GDS"
	@echo "make signoff             every level rebuilt and signed off, with the project's own checks"
	@echo "make handoff             the hand-off views of both levels into build/handoff$(GRADE), with their check"
	@echo "make cells-engine        the top's cells by kind at STAGE (3_place or 5_route), with the tiles' total"
	@echo "make own-check-failures  each of the project's own checks run once on a bad input, expected to fail"

# CI
.PHONY: ci
ci:
	scripts/ci.sh

# FUNCTION
# The bench, its mutants and the lock, from the sources alone. The grade has the 1.35 GHz part's RTL and
# bench, so its run reads the lock and its design description alone.
FUNCTION_CHECKS := $(if $(GRADE),lock$(comma)design,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
define function_level
.PHONY: signoff-function-$(1)
signoff-function-$(1):
	signoff run signoff/$(1)$(GRADE).toml --only $(FUNCTION_CHECKS) --out build/ci$(GRADE)/function-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call function_level,$(level))))

# EARLY SIGN-OFF
# Constraints and taps on the placed layout.
.PHONY: $(foreach level,$(LEVELS),early-$(level))
early-tile: build/tile$(GRADE)/3_place.def
	signoff run signoff/tile$(GRADE).toml --early build/tile$(GRADE)/3_place.def --out build/ci$(GRADE)/early-tile

early-engine: build/engine$(GRADE)/3_place.def
	signoff run signoff/engine$(GRADE).toml --early build/engine$(GRADE)/3_place.def --out build/ci$(GRADE)/early-engine

# FLOORPLAN AND SCAN TARGETS
# The top's own checks read its final layout: the floorplan and Vt checks its final DEF, the scan check its
# final database.
LAYOUT_DEF_tile := build/tile$(GRADE)/3_place.def
LAYOUT_DEF_engine := build/engine$(GRADE)/final/cre_engine.def
define floorplan_level
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$(LAYOUT_DEF_$(1))
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --config flow/$(1)/config.mk $(if $(GRADE),flow/$(1)$(GRADE)/config.mk) \
		--lef $$(CELL_LEFS) $$(MACRO_LEFS_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_level,$(level))))

# VT MIX
.PHONY: vt-mix-tile vt-mix-engine
vt-mix-tile: final-tile
	$(PYTHON) scripts/vt_mix.py build/tile$(GRADE)/final/cre_tile.def

vt-mix-engine: $(LAYOUT_DEF_engine)
	$(PYTHON) scripts/vt_mix.py $<

# HAND-OFF VIEWS
# What chip integration receives, written into build/handoff$(GRADE) from the final databases as the layout
# targets left them and from each level's full sign-off run in build/signoff. These targets start neither
# the layout flow nor sign-off: make layout-tile, layout-engine and signoff first.
HANDOFF := build/handoff$(GRADE)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SRAM_LIB := $(ASAP7_LIBS)/fakeram7_256x256.lib
handoff_cell_libs = $(foreach vt,R L SL,$(call asap7_libs,$(vt),$(1)))
tile_view_SS := slow
tile_view_TT := typ
tile_view_FF := fast
tile_view = $(TILE_TIMING_VIEWS)/cre_tile_$(tile_view_$(1)).lib

# The project's SDC files take the reference of their port budgets from the sign-off kit's at_mean_arrival,
# which chip integration lacks. Each corner's session writes every mode's SDC out whole, with the register
# that at_mean_arrival picked there. Arguments: level, corner.
HANDOFF_MODES := func shift
handoff_modes = $(foreach mode,$(HANDOFF_MODES),$(mode) constraints/$(1)$(GRADE)_$(mode).sdc \
	$(HANDOFF)/$(1)/cre_$(1)_$(mode)_$(2).sdc)

# SIGN-OFF'S PARASITICS
# Every SPEF handed off is sign-off's own extraction of that level and corner. Its run must have judged the
# DEF that is handed off, as its report lists it with the same sha256.
signoff_spef = build/signoff/$(1)$(GRADE)/parasitics/$(2).spef
HANDOFF_SIGNOFF_tile = build/signoff/tile$(GRADE)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,tile,$(corner)))
HANDOFF_SIGNOFF_engine = build/signoff/engine$(GRADE)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,engine,$(corner)))
signoff_layout = $(PYTHON) -c 'import hashlib, json, sys; report, layout = sys.argv[1:]; \
	own = hashlib.sha256(open(layout, "rb").read()).hexdigest(); \
	sys.exit(0 if json.load(open(report)).get("inputs", {}).get(layout) == own else \
	f"handoff: {report} is of another {layout}, so its SPEF would not fit. Sign the level off again.")' \
	build/signoff/$(1)$(GRADE)/report.json build/$(1)$(GRADE)/final/cre_$(1).def

HANDOFF_INPUTS_tile = $(TILE_RESULTS)/6_final.odb build/tile$(GRADE)/final/cre_tile.def build/tile$(GRADE)/final/cre_tile.gds \
	build/tile$(GRADE)/views/cre_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(call tile_view,$(corner))) \
	$(HANDOFF_SIGNOFF_tile)
HANDOFF_INPUTS_engine = $(ENGINE_RESULTS)/6_final.odb build/engine$(GRADE)/final/cre_engine.def \
	build/engine$(GRADE)/final/cre_engine.gds $(HANDOFF_SIGNOFF_engine) $(HANDOFF_INPUTS_tile)
handoff_inputs = for input in $(HANDOFF_INPUTS_$(1)); do test -f $$input && continue; case $$input in \
	build/signoff/*) echo "handoff-$(1): $$input is missing, which a full sign-off run of the level leaves";; \
	*) echo "handoff-$(1): $$input is missing";; esac; exit 1; done; $(call signoff_layout,$(1))

.PHONY: handoff handoff-part handoff-tile handoff-engine handoff-check handoff-check-broken
ifeq ($(GRADE),)
handoff:
	status=0; $(MAKE) --no-print-directory handoff-part || status=1; \
	$(MAKE) --no-print-directory GRADE=_g145 handoff-part || status=1; exit $$status
else
handoff: handoff-part
endif

handoff-part: handoff-tile handoff-engine
	cd $(HANDOFF) && { printf 'file\tbytes\tsha256\n'; find tile engine -type f | sort | while read file; do \
		printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); done; } > MANIFEST.tsv
	{ printf 'source\tbytes\tsha256\n'; for input in $(sort $(HANDOFF_INPUTS_engine)); do \
		printf '%s\t%s\t%s\n' $$input $$(stat -c %s $$input) $$(sha256sum $$input | cut -d ' ' -f 1); done; } \
		> $(HANDOFF)/SOURCES.tsv
	awk -F '\t' '{ printf "%-32s %12s  %s\n", $$1, $$2, $$3 }' $(HANDOFF)/MANIFEST.tsv
	$(MAKE) --no-print-directory handoff-check

# The tile's LEF and Liberty are the views with which sign-off timed the top.
# They are not written again here, so that the top's views and sign-off figures rest on the same tile model:
# the 1.35 GHz part's Liberty was written on the layout's own extraction, the grade's on sign-off's
# (TILE_TIMING_VIEWS). The netlists and SDC come from the final database, one session a corner on sign-off's
# SPEF, and the SS session also writes the netlists.
tile_session = HANDOFF_LEFS="$(CELL_LEFS)" HANDOFF_LIBS="$(call handoff_cell_libs,$(1))" \
	HANDOFF_DB=$(TILE_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/tile/cre_tile_$(1).spef \
	HANDOFF_MODES="$(call handoff_modes,tile,$(1))" $(if $(filter SS,$(1)),HANDOFF_NETLIST=$(HANDOFF)/tile/cre_tile) \
	$(call handoff_session,flow/tile/handoff.tcl,$(HANDOFF_WORK)/tile_$(1).log)

handoff-tile:
	@$(call handoff_inputs,tile)
	rm -rf $(HANDOFF)/tile && mkdir -p $(HANDOFF)/tile $(HANDOFF_WORK)
	cp build/tile$(GRADE)/final/cre_tile.gds build/tile$(GRADE)/views/cre_tile.lef $(HANDOFF)/tile/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call tile_view,$(corner)) $(HANDOFF)/tile/cre_tile_$(corner).lib &&) true
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call signoff_spef,tile,$(corner)) $(HANDOFF)/tile/cre_tile_$(corner).spef &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call tile_session,$(corner)) &&) true

# One session a corner, each with the tile's view at that corner, writes the Liberty and SDC on sign-off's
# SPEF. The SS session also writes the LEF and netlists. The GDS is the flow's merge of the top with the
# tile's GDS. The grade's session (flow/engine_g145/views.tcl) first sets the timer up as its tile views
# do, so that the inputs of a gate that carry one signal are timed one by one, as sign-off times them.
engine_view = VIEW_LEFS="$(CELL_LEFS) $(MACRO_LEFS_engine)" VIEW_DB=$(ENGINE_RESULTS)/6_final.odb \
	VIEW_LIBS="$(call handoff_cell_libs,$(1)) $(call tile_view,$(1)) $(HANDOFF_SRAM_LIB)" \
	VIEW_SDC=$(HANDOFF_WORK)/engine_views.sdc \
	VIEW_SPEF=$(HANDOFF)/engine/cre_engine_$(1).spef VIEW_LIB=$(HANDOFF)/engine/cre_engine_$(1).lib \
	VIEW_MODES="$(call handoff_modes,engine,$(1))" \
	$(if $(filter SS,$(1)),VIEW_LEF=$(HANDOFF)/engine/cre_engine.lef VIEW_NETLIST=$(HANDOFF)/engine/cre_engine) \
	$(if $(GRADE),VIEW_TIMER_TCL=$(VIEW_TIMER_TCL) )$(call handoff_session,flow/engine$(GRADE)/views.tcl,$(HANDOFF_WORK)/engine_$(1).log)

handoff-engine:
	@$(call handoff_inputs,engine)
	rm -rf $(HANDOFF)/engine && mkdir -p $(HANDOFF)/engine $(HANDOFF_WORK)
	grep -v set_driving_cell constraints/engine$(GRADE)_func.sdc > $(HANDOFF_WORK)/engine_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call signoff_spef,engine,$(corner)) $(HANDOFF)/engine/cre_engine_$(corner).spef &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call engine_view,$(corner)) &&) true
	cp build/engine$(GRADE)/final/cre_engine.gds $(HANDOFF)/engine/

# CHECK OF THE VIEWS
# Pins of the netlist against the LEF, every Liberty view and the final DEF, the GDS against the DEF's die,
# and the SS view's setup arcs at rst_n and at its worst input against sign-off's timing of the same layout.
# That timing is sign-off's own timer command re-run on its database, libraries, SPEF and effective SDC of
# the functional mode at SS, and it must give sign-off's own slack at every end that it times.
# Arguments: level, LEF, SS Liberty, sign-off's timing folder, work folder.
HANDOFF_SUPPLY_tile := M5
HANDOFF_SUPPLY_engine := M9
HANDOFF_BLOCKS_engine = --block cre_tile=$(HANDOFF)/tile/cre_tile.gds
signoff_timing = build/signoff/$(1)$(GRADE)/timing/func/SS
check_views = $(PYTHON) scripts/check_views.py --top cre_$(1) --def build/$(1)$(GRADE)/final/cre_$(1).def \
	--netlist $(HANDOFF)/$(1)/cre_$(1).v --pg-netlist $(HANDOFF)/$(1)/cre_$(1)_pg.v \
	--lef $(2) --supply-layer $(HANDOFF_SUPPLY_$(1)) --gds $(HANDOFF)/$(1)/cre_$(1).gds $(HANDOFF_BLOCKS_$(1)) \
	--liberty $(3) $(HANDOFF)/$(1)/cre_$(1)_TT.lib $(HANDOFF)/$(1)/cre_$(1)_FF.lib --timing-liberty $(3) \
	--signoff-report build/signoff/$(1)$(GRADE)/report.json --signoff-timing $(4) --arc rst_n --work $(5)

# Every mode and corner of the delivered SDC against the project's own, each read in a fresh session of the
# hand-off timer on the delivered netlist and that corner's SPEF. The project's SDC resolves its port budgets
# there as at the hand-off. Arguments: level, corners, --mode options, work folder.
HANDOFF_LINK_LEFS_tile = $(CELL_LEFS)
HANDOFF_LINK_LEFS_engine = $(CELL_LEFS) $(HANDOFF)/tile/cre_tile.lef $(PLATFORM_LEF)/fakeram7_256x256.lef
HANDOFF_CORNER_LIBS_engine = $(HANDOFF)/tile/cre_tile_{corner}.lib $(HANDOFF_SRAM_LIB)
handoff_sdc_modes = $(foreach mode,$(HANDOFF_MODES),--mode $(mode) constraints/$(1)$(GRADE)_$(mode).sdc \
	$(HANDOFF)/$(1)/cre_$(1)_$(mode)_{corner}.sdc)
check_sdc = $(PYTHON) scripts/check_sdc.py --top cre_$(1) --netlist $(HANDOFF)/$(1)/cre_$(1).v \
	--lefs $(HANDOFF_LINK_LEFS_$(1)) --libs $(call handoff_cell_libs,{corner}) $(HANDOFF_CORNER_LIBS_$(1)) \
	--spef $(HANDOFF)/$(1)/cre_$(1)_{corner}.spef --timer "$(HANDOFF_TIMER)" --corners $(2) $(3) --work $(4)

handoff-check:
	set -o pipefail; $(call check_views,tile,$(HANDOFF)/tile/cre_tile.lef,$(HANDOFF)/tile/cre_tile_SS.lib,$(call signoff_timing,tile),$(HANDOFF_WORK)/check_tile) \
		| tee $(HANDOFF_WORK)/check_tile.txt
	set -o pipefail; $(call check_views,engine,$(HANDOFF)/engine/cre_engine.lef,$(HANDOFF)/engine/cre_engine_SS.lib,$(call signoff_timing,engine),$(HANDOFF_WORK)/check_engine) \
		| tee $(HANDOFF_WORK)/check_engine.txt
	set -o pipefail; $(foreach level,$(LEVELS),$(call check_sdc,$(level),$(HANDOFF_CORNERS),\
		$(call handoff_sdc_modes,$(level)),$(HANDOFF_WORK)/sdc_$(level)) | tee $(HANDOFF_WORK)/check_sdc_$(level).txt &&) true

# The check must fail on a copy of the engine's LEF with rst_n moved from M4 to M5, on a copy of its SS
# Liberty with the setup arc of rst_n 20 ps longer, on a copy of its functional SS SDC without the input
# delays of rst_n, on a copy of sign-off's timing folder whose sta.tsv is cut off, and on the tile's views
# asked for the arc of scan_en, which the functional mode holds.
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken
handoff_expect = $(2) > $(HANDOFF_BROKEN)/$(1).txt 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(3)' $(HANDOFF_BROKEN)/$(1).txt; then \
		echo "  $(1): failed as it must"; grep '^FAIL' $(HANDOFF_BROKEN)/$(1).txt | sed 's/^/    /'; \
	else echo "  $(1): the check passed a broken view, see $(HANDOFF_BROKEN)/$(1).txt"; exit 1; fi

handoff-check-broken:
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)/timing
	@sed '/^  PIN rst_n$$/,/^  END rst_n$$/s/LAYER M4 ;/LAYER M5 ;/' $(HANDOFF)/engine/cre_engine.lef \
		> $(HANDOFF_BROKEN)/cre_engine.lef
	@! cmp -s $(HANDOFF)/engine/cre_engine.lef $(HANDOFF_BROKEN)/cre_engine.lef
	@awk '/pin\("rst_n"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
		setup && match($$0, /values\("[-0-9.]+/) { value = substr($$0, RSTART + 8, RLENGTH - 8); \
		$$0 = substr($$0, 1, RSTART + 7) (value + 20) substr($$0, RSTART + RLENGTH); pin = 0; setup = 0 } { print }' \
		$(HANDOFF)/engine/cre_engine_SS.lib > $(HANDOFF_BROKEN)/cre_engine_SS.lib
	@! cmp -s $(HANDOFF)/engine/cre_engine_SS.lib $(HANDOFF_BROKEN)/cre_engine_SS.lib
	@grep -v 'set_input_delay .*\[get_ports {rst_n}\]' $(HANDOFF)/engine/cre_engine_func_SS.sdc \
		> $(HANDOFF_BROKEN)/cre_engine_func_SS.sdc
	@! cmp -s $(HANDOFF)/engine/cre_engine_func_SS.sdc $(HANDOFF_BROKEN)/cre_engine_func_SS.sdc
	@cp $(addprefix $(call signoff_timing,engine)/,sta.log.cmd sta.tcl effective.sdc) $(HANDOFF_BROKEN)/timing/
	@head -n 1000 $(call signoff_timing,engine)/sta.tsv > $(HANDOFF_BROKEN)/timing/sta.tsv
	@! cmp -s $(call signoff_timing,engine)/sta.tsv $(HANDOFF_BROKEN)/timing/sta.tsv
	@echo "handoff-check-broken: copies of the engine's views in $(HANDOFF_BROKEN)"
	@$(call handoff_expect,pin-layer,$(call check_views,engine,$(HANDOFF_BROKEN)/cre_engine.lef,$(HANDOFF)/engine/cre_engine_SS.lib,$(call signoff_timing,engine),$(HANDOFF_BROKEN)/pin-layer),lef: rst_n)
	@$(call handoff_expect,arc-delay,$(call check_views,engine,$(HANDOFF)/engine/cre_engine.lef,$(HANDOFF_BROKEN)/cre_engine_SS.lib,$(call signoff_timing,engine),$(HANDOFF_BROKEN)/arc-delay),arc: rst_n)
	@$(call handoff_expect,port-budget,$(call check_sdc,engine,SS,--mode func constraints/engine$(GRADE)_func.sdc \
		$(HANDOFF_BROKEN)/cre_engine_func_SS.sdc,$(HANDOFF_BROKEN)/port-budget),sdc cre_engine_func_SS.sdc: rst_n)
	@$(call handoff_expect,held-port,$(call check_views,tile,$(HANDOFF)/tile/cre_tile.lef,$(HANDOFF)/tile/cre_tile_SS.lib,$(call signoff_timing,tile),$(HANDOFF_BROKEN)/held-port --arc scan_en),arc: scan_en is held by case analysis)
	@$(call handoff_expect,signoff-timing,$(call check_views,engine,$(HANDOFF)/engine/cre_engine.lef,$(HANDOFF)/engine/cre_engine_SS.lib,$(HANDOFF_BROKEN)/timing,$(HANDOFF_BROKEN)/signoff-timing),signoff: .*sta.tsv is cut off)

# SIGN-OFF
# Every level of both parts rebuilt from the checkout, signed off, and the project's own checks run, the
# 1.35 GHz part first and then the grade. Each sign-off run
# records its figures in runs/signoff.csv, so that a release run leaves its own record. A failed sign-off
# does not stop the other levels or the own checks, and the target fails at the end. The tile comes
# first, since the top is built on its views and names its sign-off run.
.PHONY: signoff signoff-part signoff-tile signoff-engine own-checks
ifeq ($(GRADE),)
signoff:
	status=0; $(MAKE) -k signoff-part || status=1; $(MAKE) -k GRADE=_g145 signoff-part || status=1; exit $$status
else
signoff: signoff-part
endif

signoff-part:
	$(MAKE) -k signoff-tile signoff-engine own-checks

signoff-tile: layout-tile
	signoff run signoff/tile$(GRADE).toml --record

signoff-engine: signoff-tile layout-engine
	signoff run signoff/engine$(GRADE).toml --record

own-checks: bench reset-x scan-tile scan-engine vt-mix-tile vt-mix-engine check-floorplan-tile \
	check-floorplan-engine check-layout-tile-route check-layout-engine-route equiv-tile equiv-engine \
	flat-timing flat-clock ir-sum

# SCAN ENABLE IN THE SHIFT MODE
# The scan_en paths of a level's sign-off run, read again on its database, SPEF and effective SDC of the
# shift mode: hold at FF and setup at SS, the worst three ends and the worst path of each.
SCAN_EN_DIR = build/scan_en$(GRADE)
.PHONY: scan-en-timing-tile scan-en-timing-engine
scan-en-timing-tile scan-en-timing-engine: scan-en-timing-%:
	mkdir -p $(SCAN_EN_DIR)
	for corner in FF SS; do \
		SO_DIR=build/signoff/$*$(GRADE) CORNER=$$corner LEVEL=$*$(GRADE) openroad -no_splash -no_init -threads 1 \
			-exit flow/scan_en_timing.tcl > $(SCAN_EN_DIR)/$*_$$corner.txt 2>&1 || { tail -5 $(SCAN_EN_DIR)/$*_$$corner.txt; exit 1; }; \
		grep -A 8 '^scan_en ' $(SCAN_EN_DIR)/$*_$$corner.txt | grep -v '^$$'; \
	done

# CLOCK ARRIVALS BY GROUP
# The top's register clock arrivals of a sign-off run at one corner (CORNER, default SS), read again on its
# database, SPEF and effective SDC of the functional mode, grouped by RTL instance and kind of leaf against
# the mean of all registers (scripts/clock_groups.py). A report only; sign-off's clocks check judges.
CLOCK_GROUPS_DIR = build/clock_groups$(GRADE)
CORNER ?= SS
.PHONY: clock-groups-engine
clock-groups-engine:
	@test -f build/signoff/engine$(GRADE)/layout/final.odb || { echo "clock-groups-engine: no sign-off run in build/signoff/engine$(GRADE)"; exit 1; }
	mkdir -p $(CLOCK_GROUPS_DIR)
	SO_DIR=build/signoff/engine$(GRADE) CORNER=$(CORNER) OUT=$(CLOCK_GROUPS_DIR)/engine_$(CORNER).tsv openroad -no_splash -no_init \
		-threads 1 -exit flow/clock_groups.tcl > $(CLOCK_GROUPS_DIR)/engine_$(CORNER).log 2>&1 \
		|| { tail -5 $(CLOCK_GROUPS_DIR)/engine_$(CORNER).log; exit 1; }
	$(PYTHON) scripts/clock_groups.py $(CLOCK_GROUPS_DIR)/engine_$(CORNER).tsv --label engine$(GRADE)_$(CORNER) \
		| tee $(CLOCK_GROUPS_DIR)/engine_$(CORNER).txt

# CELL COUNT
.PHONY: cells-engine
cells-engine: def-engine
	$(PYTHON) scripts/cell_kinds.py build/engine$(GRADE)/$(STAGE).def --tile build/tile$(GRADE)/final/cre_tile.def --label $(STAGE)

# SPARE FLOPS AGAINST THEIR BRANCH
# A report from the flat clock check's arrivals (make flat-clock): the span of the ungated branch's
# registers and that of the spare flops on the same branch, at SS and FF, at the top and in each tile.
.PHONY: spare-skew
spare-skew:
	$(PYTHON) scripts/spare_skew.py --def build/engine$(GRADE)/final/cre_engine.def \
		--tile-def build/tile$(GRADE)/final/cre_tile.def \
		$(foreach corner,SS FF,--arrivals $(corner)=build/flat$(GRADE)/signoff/func/$(corner)/clock_arrivals.tsv)

# CAUSES
# The top's added cells by cause at STAGE, from one session at FF for hold and one at SS for setup. The final
# stage is timed on sign-off's parasitics, 5_1_grt on its global routes again, the others on the placement.
CAUSES_DIR = build/engine$(GRADE)/causes/$(STAGE)
CAUSES_SIGNOFF ?= build/signoff/engine$(GRADE)
causes_tile_view_SS := slow
causes_tile_view_FF := fast
causes_parasitics = $(if $(filter 6_%,$(STAGE)),spef,$(if $(filter 5_1_%,$(STAGE)),global_route,placement))
causes_session = CAUSES_DB=$(ENGINE_RESULTS)/$(STAGE).odb CAUSES_SDC=constraints/engine$(GRADE)_func.sdc \
	CAUSES_LIBS="$(foreach vt,R L SL,$(call asap7_libs,$(vt),$(1))) build/tile$(GRADE)/views/cre_tile_$(causes_tile_view_$(1)).lib \
	$(ASAP7_LIBS)/fakeram7_256x256.lib" CAUSES_CHECK=$(2) CAUSES_TREE=$(if $(filter 2_% 3_%,$(STAGE)),0,1) \
	CAUSES_PARASITICS=$(causes_parasitics) CAUSES_SPEF=$(CAUSES_SIGNOFF)/parasitics/$(1).spef \
	CAUSES_OUT=$(CAUSES_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout_run,flow/engine/causes.tcl,$(CAUSES_DIR)/$(1).log)

.PHONY: causes-engine power-groups-engine power-groups-tile
causes-engine: FLOW_THREADS := 4
causes-engine:
	@test -f $(ENGINE_RESULTS)/$(STAGE).odb || { echo "causes-engine: $(ENGINE_RESULTS)/$(STAGE).odb is missing"; exit 1; }
	rm -rf $(CAUSES_DIR) && mkdir -p $(CAUSES_DIR)
	$(call causes_session,FF,min)
	$(call causes_session,SS,max)
	$(PYTHON) scripts/causes.py $(CAUSES_DIR) --label $(STAGE)

# Sign-off's power of each instance of the top (TT, with the workload's activity) by the same groups. Each
# tile counts with its own sign-off run's power, and the SRAMs with what sign-off adds for them. The tile's
# own run by the same groups.
power-groups-engine:
	mkdir -p build/engine$(GRADE)/causes
	$(PYTHON) scripts/power_groups.py $(CAUSES_SIGNOFF) --tile-report build/signoff/tile$(GRADE)/report.json \
		--out build/engine$(GRADE)/causes/power_groups.tsv

power-groups-tile:
	mkdir -p build/tile$(GRADE)/causes
	$(PYTHON) scripts/power_groups.py build/signoff/tile$(GRADE) --tiles 0 --out build/tile$(GRADE)/causes/power_groups.tsv

# Each own check on a bad input, where it must fail.
.PHONY: own-check-failures
own-check-failures: check-floorplan-broken scan-tile-broken scan-engine-broken reset-x-broken bench-reset-short \
	fp-sum-reach-broken equiv-engine-broken handoff-check-broken check-spares-broken \
	check-layout-tile-route-broken bench-fault-mutants

# The floorplan check must fail on a placed top with one SRAM turned a quarter turn, and on one with a
# tile moved 1 um east, which leaves a 13 um channel.
.PHONY: check-floorplan-broken
check-floorplan-broken: $(LAYOUT_DEF_engine)
	mkdir -p build/ci$(GRADE)
	sed -E '0,/(fakeram7_256x256 \+ (FIXED|PLACED|FIRM) \( [0-9]+ [0-9]+ \)) [A-Z]+/s//\1 E/' $(LAYOUT_DEF_engine) > build/ci$(GRADE)/broken_engine.def
	! $(PYTHON) scripts/check_floorplan.py --level engine --def build/ci$(GRADE)/broken_engine.def --config flow/engine/config.mk $(if $(GRADE),flow/engine$(GRADE)/config.mk) \
		--lef $(CELL_LEFS) $(MACRO_LEFS_engine)
	awk '$$2 == "g_tile\\[2\\].u_tile" && $$3 == "cre_tile" { $$7 += 1000 } { print }' $(LAYOUT_DEF_engine) \
		> build/ci$(GRADE)/wide_channel_engine.def
	! $(PYTHON) scripts/check_floorplan.py --level engine --def build/ci$(GRADE)/wide_channel_engine.def --config flow/engine/config.mk $(if $(GRADE),flow/engine$(GRADE)/config.mk) \
		--lef $(CELL_LEFS) $(MACRO_LEFS_engine)
	@echo "check-floorplan-broken: the bad inputs failed"

# THE 1.45 GHZ GRADE
ifeq ($(GRADE),)
%_g145:
	$(MAKE) --no-print-directory GRADE=_g145 $*
endif
