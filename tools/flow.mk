# Synthesis with gatesyn, layout with laypnr driving the stock ORFS make flow, simulation with poppy.

SYNTH_THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(PLATFORM_DIR)/lib/NLDM

# SIMULATION
# The bench's own make include gives the file list, top and seed.
# poppy compiles and runs in one call, so the bench needs no build step.
SIM_RUN := tools/bench_run.sh
SIM_BUILD := true

# SYNTHESIS
# Slow corner, RVT first; the sequential cells are held to RVT.
SYNTH_VTS ?= R L SL
asap7_libs = $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
	$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIBS)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(call asap7_libs,$(vt),SS))
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and flops and clock gates other than RVT are kept out.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DH* DL* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
# The grade is built at high effort, which its tighter clock repays in repair.
SYNTH_EFFORT ?= $(if $(GRADE),high,medium)

TILE_RTL ?= rtl/cre_pkg.sv rtl/cre_tile.sv rtl/cre_tile_queue.sv rtl/cre_tile_out_queue.sv rtl/cre_lane.sv rtl/cre_fp_add.sv rtl/cre_fp_lzc28.sv rtl/cre_clock_gate.sv
ENGINE_RTL ?= rtl/cre_pkg.sv $(filter-out rtl/cre_pkg.sv $(filter-out rtl/cre_tile.sv,$(TILE_RTL)),$(wildcard rtl/cre_*.sv)) rtl/cre_clock_gate.sv

gatesyn_run = mkdir -p $(dir $(1)) $(2) && \
	SYNTH_TOP=$(3) SYNTH_RTL="$(4)" SYNTH_SDC=$(5) SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(6)" SYNTH_BLACKBOXES="$(7)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_STAGES="$(8)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
	grep -E "FLOW-04|^area|^cells|^registers|worst slack" $(2)/synth.log; \
	awk '$$NF ~ /_ASAP7_75t_/ { split($$NF, name, "_"); count[name[4]] += $$1; total += $$1 } \
	END { for (vt in count) printf "%s %d %.1f%%\n", vt, count[vt], 100 * count[vt] / total }' $(2)/cells.txt | tee $(2)/vt_mix.txt

TILE_NETLIST := build/tile$(GRADE)/synth/cre_tile.v
ENGINE_NETLIST := build/engine$(GRADE)/synth/cre_engine.v

# STAGE STAMPS
# A stage runs again only when the sha256 of its inputs differs from its stamp in build/LEVEL/stamps, or
# its result is missing. Arguments: stage, level, input files, results, settings that also count.
stage_begin = mkdir -p build/$(2)$(GRADE)/stamps && \
	{ sha256sum $(3) && echo 'settings $(strip $(5))'; } > build/$(2)$(GRADE)/stamps/$(1).new && \
	if ls $(4) > /dev/null 2>&1 && cmp -s build/$(2)$(GRADE)/stamps/$(1).new build/$(2)$(GRADE)/stamps/$(1).sha256; then \
		echo "$(1)-$(2) is up to date"; rm build/$(2)$(GRADE)/stamps/$(1).new; exit 0; \
	fi && rm -f build/$(2)$(GRADE)/stamps/$(1).sha256 && echo "$(1)-$(2): inputs changed, running"
stage_end = mv build/$(2)$(GRADE)/stamps/$(1).new build/$(2)$(GRADE)/stamps/$(1).sha256

SYNTH_SETTINGS = $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_THREADS)

.PHONY: synth synth-tile synth-engine
synth: synth-tile synth-engine

# The stages folder guides the equivalence check of this same netlist.
synth-tile:
	@$(call stage_begin,synth,tile,$(TILE_RTL) constraints/tile$(GRADE)_func.sdc tools/synth.tcl,$(TILE_NETLIST),$(SYNTH_SETTINGS)); \
	rm -rf build/tile$(GRADE)/synth/stages; \
	$(call gatesyn_run,$(TILE_NETLIST),build/tile$(GRADE)/synth/reports,cre_tile,$(TILE_RTL),constraints/tile$(GRADE)_func.sdc,,,build/tile$(GRADE)/synth/stages) && \
	$(call stage_end,synth,tile)

# The tiles are black boxes with their slow view where one exists; the SRAM comes from its own view.
ENGINE_MACRO_LIBS = $(wildcard build/tile$(GRADE)/views/cre_tile_slow.lib) $(ASAP7_LIBS)/fakeram7_256x256.lib
synth-engine:
	@$(call stage_begin,synth,engine,$(ENGINE_RTL) constraints/engine$(GRADE)_func.sdc tools/synth.tcl $(ENGINE_MACRO_LIBS),$(ENGINE_NETLIST),$(SYNTH_SETTINGS)); \
	$(call gatesyn_run,$(ENGINE_NETLIST),build/synth_engine$(GRADE)/reports,cre_engine,$(ENGINE_RTL),constraints/engine$(GRADE)_func.sdc,$(ENGINE_MACRO_LIBS),cre_tile) && \
	$(call stage_end,synth,engine)

$(TILE_NETLIST): synth-tile ;
$(ENGINE_NETLIST): synth-engine ;

# LAYOUT
# One ORFS work folder a level; each stage target starts from the saved stage before it.
FLOW_THREADS := 8
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# laypnr's own options for its tree builder and extraction, which the levels' scripts take from the
# environment. The tree builder spends skew on timing unless -max_skew bounds it, and -repair_clock_nets
# mends the tile's leaves. At the top, -no_timing keeps it from trading skew for slack at the ports, and the
# leaves aim at 4/5 of -max_sink_slew on the placement's estimate: at the default they came out at 40 ps
# there and reached 99 ps on the global routes (engine run 10), and sign-off read 113 ps at TT against 60
# (run 08). -for_timing hands the tile's extraction to the timer without a list of couplings.
CTS_TOOL_ARGS_tile := -repair_clock_nets -max_skew 30
CTS_TOOL_ARGS_engine := -max_skew 30 -no_timing -max_sink_slew 35
EXTRACT_TOOL_ARGS := -for_timing

# laypnr's repairs at the top aim at sign-off by tables alone (tools/aim.tcl, kept in the database from the
# floorplan on). Without that, repair_design also cut long wires against crosstalk, which sign-off does not
# time: on release 1.2's placement it put 19,309 buffers where 6,406 met the same slew and load limits.
# Hold repair pads only the ends that miss (-hold_missed_only): without it, the global route's hold repair
# gave the input u_local_rx.data[486] 89.6 ps of delay cells where it missed by 42.1 ps, and the routed
# ECO put 2,299 delay cells on 11 ends that missed its margin (release 1.2, engine run 25).
ENGINE_AIM_TCL := tools/aim.tcl
HOLD_TOOL_ARGS_engine := -hold_missed_only
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)$(GRADE)/config.mk WORK_HOME=$(CURDIR)/build/$(1)$(GRADE)/orfs \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS_$(1))" \
	HOLD_TOOL_ARGS="$(HOLD_TOOL_ARGS_$(1))" $(if $(filter engine,$(1)),ENGINE_AIM_TCL=$(CURDIR)/$(ENGINE_AIM_TCL)) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(2) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	-o $(CURDIR)/build/$(1)$(GRADE)/orfs/results/asap7/cre_$(1)/base/1_2_yosys.v \
	-o $(CURDIR)/build/$(1)$(GRADE)/orfs/results/asap7/cre_$(1)/base/1_2_yosys.sdc
results = build/$(1)$(GRADE)/orfs/results/asap7/cre_$(1)/base

# Files whose content every stage of a level depends on. The top also reads the tile's views. Reports,
# pictures, views and the ECO read a stage without changing the stages before them.
layout_reads = %/report.tcl %/place_report.tcl %/views.tcl %/def.tcl %/eco.tcl %/extract.tcl %/causes.tcl \
	%/change.tcl %/change_route.tcl %/change_check.tcl %/def_read.tcl
layout_inputs = $(filter-out $(layout_reads),$(sort $(wildcard flow/$(1)/*.tcl flow/$(1)/*.mk flow/$(1)/*.sdc constraints/$(1)$(GRADE)_func.sdc constraints/$(1)$(GRADE)_shift.sdc $(if $(GRADE),flow/$(1)$(GRADE)/*.tcl flow/$(1)$(GRADE)/*.mk flow/$(1)$(GRADE)/*.sdc)) flow/spares.tcl))
layout_inputs_engine = $(wildcard build/tile$(GRADE)/views/cre_tile.lef build/tile$(GRADE)/views/cre_tile_slow.lib) $(ENGINE_AIM_TCL)
layout_settings = $(FLOW_THREADS) $(LAYOUT_DONT_USE) $(CTS_TOOL_ARGS_tile) $(CTS_TOOL_ARGS_engine)

define layout_level
.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) layout-$(1)
floorplan-$(1): synth-$(1)
	@$$(call stage_begin,floorplan,$(1),$(2) $$(call layout_inputs,$(1)) $$(layout_inputs_$(1)),$(call results,$(1))/2_floorplan.odb,$$(layout_settings)); \
	mkdir -p $(call results,$(1)) && \
	cp $(2) $(call results,$(1))/1_2_yosys.v && \
	cp flow/$(1)$(GRADE)/flow.sdc $(call results,$(1))/1_2_yosys.sdc && \
	$(call orfs,$(1),$(2)) do-1_synth do-floorplan && \
	$$(call stage_end,floorplan,$(1))
place-$(1): floorplan-$(1)
	@$$(call stage_begin,place,$(1),$(call results,$(1))/2_floorplan.odb $$(call layout_inputs,$(1)) $$(layout_inputs_$(1)),$(call results,$(1))/3_place.odb,$$(layout_settings)); \
	$(call orfs,$(1),$(2)) do-place && $$(call stage_end,place,$(1))
cts-$(1): place-$(1)
	@$$(call stage_begin,cts,$(1),$(call results,$(1))/3_place.odb $$(call layout_inputs,$(1)) $$(layout_inputs_$(1)),$(call results,$(1))/4_cts.odb,$$(layout_settings)); \
	$(call orfs,$(1),$(2)) do-cts && $$(call stage_end,cts,$(1))
route-$(1): cts-$(1)
	@$$(call stage_begin,route,$(1),$(call results,$(1))/4_cts.odb $$(call layout_inputs,$(1)) $$(layout_inputs_$(1)),$(call results,$(1))/5_route.odb,$$(layout_settings)); \
	$(call orfs,$(1),$(2)) do-route && $$(call stage_end,route,$(1))
final-$(1): route-$(1)
	@$$(call stage_begin,final,$(1),$(call results,$(1))/5_route.odb $$(call layout_inputs,$(1)) $$(layout_inputs_$(1)),$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds,$$(layout_settings)); \
	$(call orfs,$(1),$(2)) do-finish do-gds && $$(call stage_end,final,$(1))

$(call results,$(1))/2_floorplan.odb: floorplan-$(1) ;
$(call results,$(1))/3_place.odb: place-$(1) ;
$(call results,$(1))/4_cts.odb: cts-$(1) ;
$(call results,$(1))/5_route.odb: route-$(1) ;
$(call results,$(1))/6_final.odb: final-$(1) ;
endef

$(eval $(call layout_level,tile,$(TILE_NETLIST)))
layout-tile: views-tile

# TOP STAGES
# The top runs on 6 threads whatever FLOW_THREADS says. Placement ends with repair on the placed wires, whose
# result becomes 3_place, and a global route of that placement (5_1_grt, before the clock tree) judges the
# floorplan. Scripts given in ENGINE_READS only report on a stage and count for none before it.
ENGINE_THREADS := 6
ENGINE_RESULTS := $(call results,engine)
ENGINE_REPORTS := build/engine$(GRADE)/orfs/reports/asap7/cre_engine/base
ENGINE_READS := %/global_route.tcl %/congestion.py %/image.py
ENGINE_TREE := %/tree.tcl %/cts.tcl %/clock_report.tcl %/vt_swap.tcl
ENGINE_ROUTE := %/route_keep.tcl
engine_inputs = $(filter-out $(ENGINE_READS) $(ENGINE_TREE) $(ENGINE_ROUTE),$(call layout_inputs,engine)) $(layout_inputs_engine)
engine_tree_inputs = $(filter-out $(ENGINE_READS) $(ENGINE_ROUTE),$(call layout_inputs,engine)) $(layout_inputs_engine)
engine_settings = $(layout_settings) $(HOLD_TOOL_ARGS_engine)
engine_log = build/engine$(GRADE)/orfs/logs/asap7/cre_engine/base/$(1).log
# A script of the grade's own flow folder stands in for the 1.35 GHz one of the same name.
engine_flow_file = $(firstword $(wildcard flow/engine$(GRADE)/$(1)) flow/engine/$(1))
engine_script = $(call orfs,engine,$(ENGINE_NETLIST)) ENGINE_FAST_CORNER=$(3) run RUN_SCRIPT=$(CURDIR)/$(call engine_flow_file,$(1)) \
	RUN_LOG_NAME_STEM=$(2) > /dev/null || { tail -30 $(call engine_log,$(2)); exit 1; }
ENGINE_TARGETS := floorplan-engine place-engine groute-engine cts-engine route-engine eco-engine final-engine \
	def-engine image-engine
# private, as for change-engine: under final-engine the tile's stages (through base-check-tile) would take
# the top's thread count and, their stamps counting the threads, run again in a later make call.
$(ENGINE_TARGETS): private FLOW_THREADS := $(ENGINE_THREADS)

.PHONY: $(ENGINE_TARGETS) layout-engine
floorplan-engine: synth-engine
	@$(call stage_begin,floorplan,engine,$(ENGINE_NETLIST) $(engine_inputs),$(ENGINE_RESULTS)/2_floorplan.odb,$(engine_settings)); \
	mkdir -p $(ENGINE_RESULTS) && \
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v && \
	cp flow/engine$(GRADE)/flow.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc && \
	$(call orfs,engine,$(ENGINE_NETLIST)) do-1_synth do-floorplan && \
	$(call stage_end,floorplan,engine)

# Timing is reported before repair (3_5_place_dp) and after it (3_place). With ENGINE_PLACE_REPAIR empty the
# placement's setup repair under ideal clocks is left out, and the repair after the tree (cts.tcl) is the
# first. That was tried on engine run 31, since under ideal clocks the tile outputs' paths read 121 ps worse
# than on the tree: the repair after the tree then put 25,947 buffers where the placement's had put 24,287,
# and the top placed 64,804 cells against 60,237.
ENGINE_PLACE_REPAIR ?= 1
place-engine: floorplan-engine
	@$(call stage_begin,place,engine,$(ENGINE_RESULTS)/2_floorplan.odb $(engine_inputs),$(ENGINE_RESULTS)/3_place.odb,$(engine_settings) place-repair:$(or $(ENGINE_PLACE_REPAIR),none)); \
	$(call orfs,engine,$(ENGINE_NETLIST)) do-place $(if $(ENGINE_PLACE_REPAIR),do-3_6_place_repair_timing) && \
	cp $(ENGINE_RESULTS)/$(if $(ENGINE_PLACE_REPAIR),3_6_place_repair_timing,3_5_place_dp).odb $(ENGINE_RESULTS)/3_place.odb && \
	for stage in 3_5_place_dp 3_place; do \
		export ENGINE_STAGE=$$stage; $(call engine_script,place_report.tcl,$${stage}_report); \
		grep -E "^(wns|tns)|Design area" $(call engine_log,$${stage}_report); \
	done && \
	$(call stage_end,place,engine)

# From the clock tree on, the slow and fast corners are both loaded.
cts-engine: place-engine
	@$(call stage_begin,cts,engine,$(ENGINE_RESULTS)/3_place.odb $(engine_tree_inputs),$(ENGINE_RESULTS)/4_cts.odb,$(engine_settings)); \
	$(call orfs,engine,$(ENGINE_NETLIST)) ENGINE_FAST_CORNER=1 do-cts > /dev/null || { tail -30 $(call engine_log,4_1_cts); exit 1; }; \
	grep -E "^(tree|cts):|^(wns|tns|worst slack)" $(call engine_log,4_1_cts) && \
	$(call stage_end,cts,engine)

# The global route after the tree, repaired on its own wires, is what detailed routing starts from.
# The congestion is given by layer and by zone of the floorplan.
groute-engine: cts-engine
	@$(call stage_begin,groute,engine,$(ENGINE_RESULTS)/4_cts.odb $(engine_tree_inputs) $(call engine_flow_file,global_route.tcl) flow/engine/congestion.py,$(ENGINE_RESULTS)/5_1_grt.odb,$(engine_settings)); \
	$(call engine_script,global_route.tcl,5_1_grt,1) && \
	python3 flow/engine/congestion.py $(call engine_log,5_1_grt) \
		$(ENGINE_RESULTS)/5_1_grt.guide $(ENGINE_REPORTS)/5_1_grt_zones.txt $(ENGINE_REPORTS)/5_1_grt_congestion.rpt \
		> $(ENGINE_REPORTS)/5_1_grt_layers.txt && \
	cat $(ENGINE_REPORTS)/5_1_grt_layers.txt && \
	grep -E "^(wns|tns|worst slack)|Design area|clock at" $(call engine_log,5_1_grt) && \
	$(call stage_end,groute,engine)

# The router stops after ENGINE_ROUTE_ITERATIONS rounds with what violations are left. Stopped inside a
# round (its stop file), it left 5,096 open ends and the flow stopped on unrouted nets. A route that does
# not close is kept by flow/engine/route_keep.tcl, which says so in the stage's log.
ENGINE_ROUTE_ITERATIONS ?= 20
# A complete route is then mended by tools/eco_engine.tcl (repair_routed_timing) with a hold margin of
# ENGINE_ECO_HOLD_MARGIN ps on laypnr's extraction; the hold ECO below finishes hold on OpenROAD's.
ENGINE_ECO_HOLD_MARGIN ?= 0
route-engine: groute-engine
	@$(call stage_begin,route,engine,$(ENGINE_RESULTS)/5_1_grt.odb $(engine_tree_inputs) flow/engine/route_keep.tcl tools/eco_engine.tcl,$(ENGINE_RESULTS)/5_route_routed.odb,$(engine_settings) $(ENGINE_ROUTE_ITERATIONS) $(ENGINE_ECO_HOLD_MARGIN)); \
	$(call orfs,engine,$(ENGINE_NETLIST)) ENGINE_FAST_CORNER=1 \
		DETAILED_ROUTE_ARGS="-droute_end_iter $(ENGINE_ROUTE_ITERATIONS) -verbose 1" \
		POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/engine/route_keep.tcl \
		ENGINE_ECO_TCL=$(CURDIR)/tools/eco_engine.tcl ENGINE_ECO_HOLD_MARGIN=$(ENGINE_ECO_HOLD_MARGIN) \
		ENGINE_ROUTE_ITERATIONS=$(ENGINE_ROUTE_ITERATIONS) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		> /dev/null || { tail -30 $(call engine_log,5_2_route); exit 1; }; \
	grep -E "Total number of violations|DRVs|^route:" $(call engine_log,5_2_route) | tail -3 && \
	cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route_routed.odb && \
	$(call stage_end,route,engine)

# HOLD ECO
# tools/eco_hold_engine.tcl pads the routed top's hold on OpenROAD's extraction of the route and writes
# 5_route.odb again from 5_route_routed.odb.
ENGINE_HOLD_ECO_MARGIN ?= 10.5
ENGINE_ECO_DIR := build/engine$(GRADE)/eco
# The grade's ECO mends the ends that the repair leaves (tools/eco_hold_engine_g145.tcl).
ENGINE_HOLD_ECO_TCL := tools/eco_hold_engine$(GRADE).tcl
eco-engine: route-engine
	@$(call stage_begin,eco,engine,$(ENGINE_RESULTS)/5_route_routed.odb $(engine_tree_inputs) $(ENGINE_HOLD_ECO_TCL) flow/engine/extract.tcl,$(ENGINE_RESULTS)/5_route.odb,$(engine_settings) $(ENGINE_ROUTE_ITERATIONS) $(ENGINE_HOLD_ECO_MARGIN)); \
	mkdir -p $(ENGINE_ECO_DIR) && \
	DEF_DB=$(ENGINE_RESULTS)/5_route_routed.odb DEF_OUT=$(ENGINE_ECO_DIR)/5_route.def \
	$(call laypnr_run,flow/engine/def.tcl,$(ENGINE_ECO_DIR)/def.log) && \
	EXTRACT_LEFS="$(TILE_LEFS) build/tile$(GRADE)/views/cre_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef" \
	EXTRACT_LIBERTY=$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz EXTRACT_DEF=$(ENGINE_ECO_DIR)/5_route.def \
	EXTRACT_SPEF=$(ENGINE_ECO_DIR)/5_route.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_splash -no_init -threads 4 -exit flow/engine/extract.tcl > $(ENGINE_ECO_DIR)/extract.log 2>&1 \
		|| { tail -20 $(ENGINE_ECO_DIR)/extract.log; exit 1; }; \
	$(call orfs,engine,$(ENGINE_NETLIST)) ENGINE_FAST_CORNER=1 ENGINE_ECO_SPEF=$(CURDIR)/$(ENGINE_ECO_DIR)/5_route.spef \
		ENGINE_HOLD_ECO_MARGIN=$(ENGINE_HOLD_ECO_MARGIN) ENGINE_ROUTE_ITERATIONS=$(ENGINE_ROUTE_ITERATIONS) \
		run RUN_SCRIPT=$(CURDIR)/$(ENGINE_HOLD_ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
		|| { tail -30 $(call engine_log,5_4_eco); exit 1; }; \
	grep -E "^eco:|worst slack|RSZ-0032" $(call engine_log,5_4_eco) && \
	$(call stage_end,eco,engine)

# The tiles' GDS goes into the merge. The SRAM abstract has no layout in the kit. The flow's own extraction
# refuses a route with shorts (RCX-0577); ENGINE_FINAL_ESTIMATE=1 then lets the final report use the global
# routes' estimate, so that an unfinished route still reaches its GDS. Sign-off extracts for itself.
ENGINE_FINAL_ESTIMATE ?=
# From release 1.4 the top is the frozen base with a metal-only change (base/engine.digest, base.mk). The
# stages above then build a full layout of the checkout's RTL for the flow's own checks, and final-engine
# is the change on the restored base (change-engine below).
ENGINE_CHANGE := $(ENGINE_FROM_BASE)
ifeq ($(ENGINE_CHANGE),)
final-engine: eco-engine
	@$(call stage_begin,final,engine,$(ENGINE_RESULTS)/5_route.odb $(engine_tree_inputs) build/tile$(GRADE)/final/cre_tile.gds,$(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds build/engine$(GRADE)/final/cre_engine.def build/engine$(GRADE)/final/cre_engine.gds,$(engine_settings) $(ENGINE_FINAL_ESTIMATE)); \
	$(call orfs,engine,$(ENGINE_NETLIST)) ENGINE_FAST_CORNER=1 ADDITIONAL_GDS=$(CURDIR)/build/tile$(GRADE)/final/cre_tile.gds \
		$(if $(ENGINE_FINAL_ESTIMATE),RCX_RULES=) \
		GDS_ALLOW_EMPTY=fakeram7_256x256 do-finish do-gds > /dev/null || { tail -30 $(call engine_log,6_report); exit 1; }; \
	mkdir -p build/engine$(GRADE)/final && \
	DEF_DB=$(ENGINE_RESULTS)/6_final.odb DEF_OUT=build/engine$(GRADE)/final/cre_engine.def \
	$(call laypnr_run,flow/engine/def.tcl,build/engine$(GRADE)/final/def.log) && \
	cp $(ENGINE_RESULTS)/6_final.gds build/engine$(GRADE)/final/cre_engine.gds && \
	$(call stage_end,final,engine)

else
final-engine: change-engine
endif

layout-engine: final-engine

# The routed top's parasitics for the flow's own figures come from OpenROAD's extractor on the final DEF
# (flow/engine/extract.tcl): laypnr's extraction spreads couplings along each wire, and read setup up to
# 4 ps and hold up to 7 ps away from sign-off on release 1.2.
OPENROAD ?= openroad
ENGINE_SPEF := build/engine$(GRADE)/final/cre_engine.spef
$(ENGINE_SPEF): build/engine$(GRADE)/final/cre_engine.def flow/engine/extract.tcl flow/engine/wire_rc.tcl flow/engine/layer_rc.tcl
	EXTRACT_LEFS="$(TILE_LEFS) build/tile$(GRADE)/views/cre_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef" \
	EXTRACT_LIBERTY=$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -no_init -threads 4 -exit flow/engine/extract.tcl \
		> build/engine$(GRADE)/final/extract.log 2>&1 || { tail -20 build/engine$(GRADE)/final/extract.log; exit 1; }
build/engine$(GRADE)/final/cre_engine.def: final-engine ;

$(ENGINE_RESULTS)/2_floorplan.odb: floorplan-engine ;
$(ENGINE_RESULTS)/3_place.odb: place-engine ;
$(ENGINE_RESULTS)/5_1_grt.odb: groute-engine ;
$(ENGINE_RESULTS)/4_cts.odb: cts-engine ;
$(ENGINE_RESULTS)/5_route_routed.odb: route-engine ;
$(ENGINE_RESULTS)/5_route.odb: eco-engine ;
$(ENGINE_RESULTS)/6_final.odb: final-engine ;

# STAGE=3_place gives build/engine$(GRADE)/3_place.def, the placed top for sign-off's early run and the floorplan check.
def-engine:
	DEF_DB=$(ENGINE_RESULTS)/$(STAGE).odb DEF_OUT=build/engine$(GRADE)/$(STAGE).def \
	$(call laypnr_run,flow/engine/def.tcl,build/engine$(GRADE)/$(STAGE).def.log)

build/engine$(GRADE)/3_place.def: $(ENGINE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory def-engine STAGE=3_place

image-engine: def-engine
	IMAGE_LEFS="$(TILE_LEFS) build/tile$(GRADE)/views/cre_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef" \
	IMAGE_DEF=build/engine$(GRADE)/$(STAGE).def IMAGE_OUT=build/engine$(GRADE)/$(STAGE).png python3 flow/engine/image.py

# TILE VIEWS AND EXPORTS
TILE_RESULTS := $(call results,tile)
TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The views' constraints are the functional ones with scan_en free, so that the views carry its arcs and
# the top's shift mode times scan_en into the tiles.
TILE_VIEW_SDC := build/tile$(GRADE)/views/cre_tile_views.sdc
laypnr_run = $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
# The same session for the project's own report targets outside tools/: script, log.
layout_run = $(call laypnr_run,$(1),$(2))

TILE_VIEWS := build/tile$(GRADE)/views/cre_tile.lef $(foreach corner,slow typ fast,build/tile$(GRADE)/views/cre_tile_$(corner).lib) \
	build/tile$(GRADE)/final/cre_tile.def build/tile$(GRADE)/final/cre_tile.gds
view_run = VIEW_LEFS="$(TILE_LEFS)" VIEW_LIBS="$(foreach vt,R L SL,$(call asap7_libs,$(vt),$(2)))" \
	VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SDC=$(TILE_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIB=build/tile$(GRADE)/views/cre_tile_$(1).lib EXTRACT_TOOL_ARGS=$(EXTRACT_TOOL_ARGS) $(3) \
	$(call laypnr_run,flow/tile/views.tcl,build/tile$(GRADE)/views/$(1).log)

# The grade's tile has two sets of Liberty views. The top is laid out on those above, written as the 1.35 GHz
# part's are. Sign-off of the top, its routed check and the hand-off read the timing views in TILE_TIMING_VIEWS
# (Makefile), written on sign-off's own extraction of the final DEF (a parasitics-only run of the grade's tile
# configuration, about a minute) with the timer set up by VIEW_TIMER_TCL as for the grade's top views
# (flow/tile_g145/views.tcl), so that they time the tile as sign-off does.
VIEW_TIMER_TCL := tools/views$(GRADE).tcl
TILE_VIEW_SIGNOFF := build/tile$(GRADE)/views/extraction
view_run_grade = VIEW_LEFS="$(TILE_LEFS)" VIEW_LIBS="$(foreach vt,R L SL,$(call asap7_libs,$(vt),$(2)))" \
	VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SDC=$(TILE_VIEW_SDC) VIEW_SPEF=$(TILE_VIEW_SIGNOFF)/parasitics/$(2).spef \
	VIEW_TIMER_TCL=$(VIEW_TIMER_TCL) VIEW_LIB=$(TILE_TIMING_VIEWS)/cre_tile_$(1).lib \
	$(call laypnr_run,flow/tile$(GRADE)/views.tcl,$(TILE_TIMING_VIEWS)/$(1).log)
tile_view_inputs = flow/tile/views.tcl $(if $(GRADE),flow/tile$(GRADE)/views.tcl $(VIEW_TIMER_TCL) signoff/tile$(GRADE).toml)
TILE_VIEWS_GRADE = $(TILE_VIEWS) $(foreach corner,slow typ fast,$(TILE_TIMING_VIEWS)/cre_tile_$(corner).lib)

.PHONY: views-tile def-tile image-tile
ifeq ($(GRADE),)
views-tile: final-tile
	@$(call stage_begin,views,tile,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds flow/tile/views.tcl flow/tile/def.tcl constraints/tile$(GRADE)_func.sdc,$(TILE_VIEWS),$(FLOW_THREADS) scan_en-free); \
	mkdir -p build/tile$(GRADE)/views build/tile$(GRADE)/final && \
	grep -v -e set_driving_cell -e 'set_case_analysis .*scan_en' constraints/tile$(GRADE)_func.sdc > $(TILE_VIEW_SDC) && \
	$(call view_run,slow,SS,VIEW_LEF=build/tile$(GRADE)/views/cre_tile.lef) && \
	$(call view_run,typ,TT) && \
	$(call view_run,fast,FF) && \
	DEF_DB=$(TILE_RESULTS)/6_final.odb DEF_OUT=build/tile$(GRADE)/final/cre_tile.def \
	$(call laypnr_run,flow/tile/def.tcl,build/tile$(GRADE)/final/def.log) && \
	cp $(TILE_RESULTS)/6_final.gds build/tile$(GRADE)/final/cre_tile.gds && \
	$(call stage_end,views,tile)
else
views-tile: final-tile
	@$(call stage_begin,views,tile,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(tile_view_inputs) flow/tile/def.tcl constraints/tile$(GRADE)_func.sdc,$(TILE_VIEWS_GRADE),$(FLOW_THREADS) scan_en-free); \
	mkdir -p build/tile$(GRADE)/views build/tile$(GRADE)/final $(TILE_TIMING_VIEWS) && \
	grep -v -e set_driving_cell -e 'set_case_analysis .*scan_en' constraints/tile$(GRADE)_func.sdc > $(TILE_VIEW_SDC) && \
	$(call view_run,slow,SS,VIEW_LEF=build/tile$(GRADE)/views/cre_tile.lef) && \
	$(call view_run,typ,TT) && \
	$(call view_run,fast,FF) && \
	DEF_DB=$(TILE_RESULTS)/6_final.odb DEF_OUT=build/tile$(GRADE)/final/cre_tile.def \
	$(call laypnr_run,flow/tile/def.tcl,build/tile$(GRADE)/final/def.log) && \
	cp $(TILE_RESULTS)/6_final.gds build/tile$(GRADE)/final/cre_tile.gds && \
	{ signoff run signoff/tile$(GRADE).toml --only parasitics --out $(TILE_VIEW_SIGNOFF) > $(TILE_TIMING_VIEWS)/extraction.log 2>&1; \
	grep -q '^PASS  parasitics' $(TILE_TIMING_VIEWS)/extraction.log || { tail -20 $(TILE_TIMING_VIEWS)/extraction.log; exit 1; }; } && \
	$(call view_run_grade,slow,SS) && \
	$(call view_run_grade,typ,TT) && \
	$(call view_run_grade,fast,FF) && \
	$(call stage_end,views,tile)
endif

# STAGE=3_place gives build/tile$(GRADE)/3_place.def, the placed layout for sign-off's early run.
STAGE ?= 3_place
def-tile:
	DEF_DB=$(TILE_RESULTS)/$(STAGE).odb DEF_OUT=build/tile$(GRADE)/$(STAGE).def \
	$(call laypnr_run,flow/tile/def.tcl,build/tile$(GRADE)/$(STAGE).def.log)

# OpenROAD's save_image failed here offscreen (GUI-0078), so KLayout draws the picture.
image-tile: def-tile
	IMAGE_LEFS="$(TILE_LEFS)" IMAGE_DEF=build/tile$(GRADE)/$(STAGE).def IMAGE_OUT=$(CURDIR)/build/tile$(GRADE)/$(STAGE).png \
	klayout -zz -r flow/tile/image.py > build/tile$(GRADE)/$(STAGE).png.log 2>&1

# STAGE=3_place times that stage at the slow corner with the functional constraints; CORNER=FF and
# MODE=shift give the others. 5_1_grt is timed on its global routes, later stages are extracted.
CORNER ?= SS
MODE ?= func
REPORT_TREE = $(if $(filter 2_% 3_%,$(STAGE)),0,1)
REPORT_OUT = build/tile$(GRADE)/$(STAGE).$(MODE).$(CORNER).timing.txt
.PHONY: report-tile
report-tile:
	EXTRACT_TOOL_ARGS=$(EXTRACT_TOOL_ARGS) REPORT_LEFS="$(TILE_LEFS)" REPORT_LIBS="$(foreach vt,R L SL,$(call asap7_libs,$(vt),$(CORNER)))" \
	REPORT_DB=$(TILE_RESULTS)/$(STAGE).odb REPORT_TREE=$(REPORT_TREE) PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT_SDC=constraints/tile$(GRADE)_$(MODE).sdc TILE_FLOW_DIR=flow/tile \
	$(if $(filter 5_1_%,$(STAGE)),REPORT_GLOBAL_ROUTE=1,$(if $(filter 5_% 6_%,$(STAGE)),REPORT_EXTRACT=1)) \
	$(call laypnr_run,flow/tile/report.tcl,$(REPORT_OUT))
	grep -E "^worst slack|^tns|Design area|^mean clock" $(REPORT_OUT)

# EQUIVALENCE
# eqcheck proves the routed tile against the RTL, guided by the stages of the synthesis that made it. It
# refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder with its
# inputs one below. Scan is held off and the scan outputs, which the RTL ties low, leave both sides.
EQUIV_DIR = build/tile$(GRADE)/equiv
comma := ,
space := $(subst x,,x x)
EQUIV_WALL_S ?= 1800
EQUIV_LIBS = $(foreach vt,R L SL,$(call asap7_libs,$(vt),SS))

.PHONY: equiv-tile
equiv-tile: final-tile
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $(EQUIV_LIBS); do \
		name=$$(basename $$lib .gz); \
		case $$lib in *.gz) gzip -dc $$lib > $(EQUIV_DIR)/in/lib/$$name ;; *) cp $$lib $(EQUIV_DIR)/in/lib/$$name ;; esac; \
	done
	cp -r build/tile$(GRADE)/synth/stages $(EQUIV_DIR)/in/stages
	$(GATESYN) ref --top cre_tile $(foreach lib,$(EQUIV_LIBS),--lib $(EQUIV_DIR)/in/lib/$(notdir $(lib:.gz=))) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(TILE_RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	sed -e '/^module cre_tile/,/);/{/^ *scan_out,$$/d}' -e 's/^ *output \[1:0\] scan_out;/ wire [1:0] scan_out;/' \
		$(TILE_RESULTS)/6_final.v > $(EQUIV_DIR)/in/final.v
	! grep -q "output.*scan_out" $(EQUIV_DIR)/in/final.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/final.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'cre_tile'"; \
	  echo "verilog_design2_top: 'cre_tile'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'in/lib/$(notdir $(lib:.gz=))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'equiv.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	tail -5 eqcheck.out; echo "eqcheck exit $$status"; exit $$status

# METAL-ONLY CHANGE
# flow/engine/change.tcl rewires the base's spares in laypnr and drops the touched nets' wires. OpenROAD
# routes those nets alone (flow/engine/change_route.tcl), with every other net held as special wires:
# laypnr's router left 25,303 violations on such a layout, where OpenROAD's left none (log excerpt in
# tools/logs/change_route_laypnr.txt). The routed nets are spliced into the patched DEF and checked with
# every net regular (flow/engine/change_check.tcl), since OpenROAD's router applies no corner spacing
# against special wires; scripts/change_route.py mends what the check finds in further rounds and stops
# after CHANGE_ROUNDS. The clean DEF becomes the final stage of the flow variant "change", whose report
# and GDS merge are the stock flow's.
CHANGE_DIR := build/engine$(GRADE)/change
CHANGE_RESULTS := build/engine$(GRADE)/orfs/results/asap7/cre_engine/change
CHANGE_LAYERS ?= M2-M4
CHANGE_TOP_LAYER ?= M4
CHANGE_ROUNDS ?= 5
CHANGE_ROUTE_ARGS ?=
CHANGE_LEFS = $(TILE_LEFS) build/tile$(GRADE)/views/cre_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
CHANGE_INPUTS = $(BASE_ENGINE_DEF) base/engine.digest flow/engine/change.tcl flow/engine/change_route.tcl \
	flow/engine/change_check.tcl scripts/change_route.py scripts/splice_def.py flow/engine/flow.sdc build/tile$(GRADE)/views/cre_tile.lef build/tile$(GRADE)/final/cre_tile.gds

.PHONY: change-engine
# private: the tile's stages, its prerequisites, keep their own thread count, or a later make call
# redoes them on the top's (the stamps count the threads).
change-engine: private FLOW_THREADS := $(ENGINE_THREADS)
change-engine: base-restore-engine base-check-tile synth-engine
	@$(call stage_begin,change,engine,$(CHANGE_INPUTS),$(ENGINE_RESULTS)/6_final.odb build/engine$(GRADE)/final/cre_engine.def build/engine$(GRADE)/final/cre_engine.gds,$(engine_settings) $(CHANGE_LAYERS) $(CHANGE_TOP_LAYER) $(CHANGE_ROUNDS) $(CHANGE_ROUTE_ARGS)); \
	rm -rf $(CHANGE_DIR) $(CHANGE_RESULTS) && mkdir -p $(CHANGE_DIR) $(CHANGE_RESULTS) $(ENGINE_RESULTS) build/engine$(GRADE)/final && \
	CHANGE_LEFS="$(CHANGE_LEFS)" CHANGE_BASE_DEF=$(BASE_ENGINE_DEF) CHANGE_OUT=$(CHANGE_DIR) CHANGE_TOP_LAYER=$(CHANGE_TOP_LAYER) \
	$(call laypnr_run,flow/engine/change.tcl,$(CHANGE_DIR)/change.log) && \
	grep "^change:" $(CHANGE_DIR)/change.log && \
	CHANGE_LEFS="$(CHANGE_LEFS)" $(PYTHON) scripts/change_route.py --openroad $(OPENROAD) --threads $(FLOW_THREADS) \
		--dir $(CHANGE_DIR) --layers $(CHANGE_LAYERS) --rounds $(CHANGE_ROUNDS) $(CHANGE_ROUTE_ARGS) \
		> $(CHANGE_DIR)/rounds.log 2>&1 || { tail -30 $(CHANGE_DIR)/rounds.log; exit 1; }; \
	grep "^change:" $(CHANGE_DIR)/rounds.log && \
	DEF_LEFS="$(CHANGE_LEFS)" DEF_IN=$(CHANGE_DIR)/changed.def DEF_DB=$(CHANGE_RESULTS)/6_1_fill.odb \
	$(call laypnr_run,flow/engine/def_read.tcl,$(CHANGE_DIR)/read.log) && \
	cp flow/engine/flow.sdc $(CHANGE_RESULTS)/6_1_fill.sdc && \
	$(call orfs,engine,$(ENGINE_NETLIST)) FLOW_VARIANT=change ENGINE_FAST_CORNER=1 \
		ADDITIONAL_GDS=$(CURDIR)/build/tile$(GRADE)/final/cre_tile.gds GDS_ALLOW_EMPTY=fakeram7_256x256 \
		do-6_report do-gds > $(CHANGE_DIR)/final.log 2>&1 || { tail -30 $(CHANGE_DIR)/final.log; exit 1; }; \
	for file in 6_final.odb 6_final.def 6_final.v 6_final.gds; do \
		cp $(CHANGE_RESULTS)/$$file $(ENGINE_RESULTS)/$$file || exit 1; done; \
	cp $(CHANGE_RESULTS)/6_1_fill.sdc $(ENGINE_RESULTS)/6_final.sdc && \
	DEF_DB=$(ENGINE_RESULTS)/6_final.odb DEF_OUT=build/engine$(GRADE)/final/cre_engine.def \
	$(call laypnr_run,flow/engine/def.tcl,build/engine$(GRADE)/final/def.log) && \
	cp $(ENGINE_RESULTS)/6_final.gds build/engine$(GRADE)/final/cre_engine.gds && \
	$(call stage_end,change,engine)

# PATH CLASSES
# The setup ends of a stage by the classes of the 1.45 GHz plan: STAGE=3_place on the placement's wires
# with ideal clocks, later stages with the tree, or CLASS_SPEF for sign-off's parasitics.
CLASS_SLACK ?= 50
CLASS_SPEF ?=
class_libs_tile = $(foreach vt,R L SL,$(call asap7_libs,$(vt),SS))
class_libs_engine = $(class_libs_tile) build/tile$(GRADE)/views/cre_tile_slow.lib $(ASAP7_LIBS)/fakeram7_256x256.lib
class_rc_tile := flow/tile/rc.tcl
class_rc_engine := flow/engine/wire_rc.tcl
class_dir = build/$(1)$(GRADE)/classes

define class_level
.PHONY: path-classes-$(1)
path-classes-$(1): FLOW_THREADS := 4
path-classes-$(1):
	mkdir -p $(call class_dir,$(1))
	CLASS_DB=$(call results,$(1))/$$(STAGE).odb CLASS_LIBS="$$(class_libs_$(1))" \
	CLASS_SDC=constraints/$(1)$(GRADE)_func.sdc CLASS_RC=$(class_rc_$(1)) CLASS_SPEF=$$(CLASS_SPEF) \
	CLASS_TREE=$$(if $$(filter 2_% 3_%,$$(STAGE)),0,1) CLASS_SLACK=$$(CLASS_SLACK) \
	CLASS_OUT=$(call class_dir,$(1))/$$(STAGE).tsv PLATFORM_DIR=$$(PLATFORM_DIR) \
	$$(call laypnr_run,flow/path_classes.tcl,$(call class_dir,$(1))/$$(STAGE).log)
	$$(PYTHON) scripts/path_classes.py $(call class_dir,$(1))/$$(STAGE).tsv --level $(1) \
		--label "$(1)$(GRADE) $$(STAGE)" | tee $(call class_dir,$(1))/$$(STAGE).txt
endef
$(eval $(call class_level,tile))
$(eval $(call class_level,engine))

# TILE BUDGETS
# The latest arrival at each of the tiles' input groups and the longest time after their outputs, on the
# top's placement with ideal clocks (STAGE, 3_place by default), from which the tile's port budgets are set.
.PHONY: tile-budgets
tile-budgets: FLOW_THREADS := 4
tile-budgets:
	mkdir -p build/engine$(GRADE)/budgets
	BUDGET_DB=$(ENGINE_RESULTS)/$(STAGE).odb BUDGET_LIBS="$(class_libs_engine)" \
	BUDGET_SDC=constraints/engine$(GRADE)_func.sdc BUDGET_RC=$(class_rc_engine) PLATFORM_DIR=$(PLATFORM_DIR) \
	BUDGET_OUT=build/engine$(GRADE)/budgets/$(STAGE).tsv \
	$(call laypnr_run,flow/tile_budgets.tcl,build/engine$(GRADE)/budgets/$(STAGE).log)
	$(PYTHON) scripts/tile_budgets.py build/engine$(GRADE)/budgets/$(STAGE).tsv --label "engine$(GRADE) $(STAGE)" \
		| tee build/engine$(GRADE)/budgets/$(STAGE).txt
