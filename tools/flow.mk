# Synthesis with gatesyn, layout with laypnr driving the stock ORFS make flow, simulation with poppy.

FLOW_THREADS ?= 8
SYNTH_THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(PLATFORM_DIR)/lib/NLDM

# SIMULATION
# The bench's own make include gives the file list, top and seed.
SIM_RUN ?= poppy sim
SIM_FILES ?=
SIM_TOP ?=
SIM_SEED ?= 1

.PHONY: sim
sim:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" || { echo "sim: set SIM_FILES and SIM_TOP"; exit 1; }
	$(SIM_RUN) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED)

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
SYNTH_EFFORT ?= medium

TILE_RTL ?= rtl/cre_pkg.sv rtl/cre_tile.sv rtl/cre_tile_queue.sv rtl/cre_tile_out_queue.sv rtl/cre_lane.sv rtl/cre_fp_add.sv rtl/cre_fp_lzc28.sv rtl/cre_clock_gate.sv
ENGINE_RTL ?= rtl/cre_pkg.sv $(filter-out rtl/cre_pkg.sv $(filter-out rtl/cre_tile.sv,$(TILE_RTL)),$(wildcard rtl/cre_*.sv)) rtl/cre_clock_gate.sv

gatesyn_run = mkdir -p $(dir $(1)) $(2) && \
	SYNTH_TOP=$(3) SYNTH_RTL="$(4)" SYNTH_SDC=$(5) SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(6)" SYNTH_BLACKBOXES="$(7)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
	grep -E "FLOW-04|^area|^cells|^registers|worst slack" $(2)/synth.log; \
	awk '$$NF ~ /_ASAP7_75t_/ { split($$NF, name, "_"); count[name[4]] += $$1; total += $$1 } \
	END { for (vt in count) printf "%s %d %.1f%%\n", vt, count[vt], 100 * count[vt] / total }' $(2)/cells.txt | tee $(2)/vt_mix.txt

TILE_NETLIST := build/tile/synth/cre_tile.v
ENGINE_NETLIST := build/engine/synth/cre_engine.v

.PHONY: synth synth-tile synth-engine
synth: synth-tile synth-engine
synth-tile: $(TILE_NETLIST)
synth-engine: $(ENGINE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) constraints/tile_func.sdc tools/synth.tcl tools/flow.mk
	$(call gatesyn_run,$@,$(dir $@)reports,cre_tile,$(TILE_RTL),constraints/tile_func.sdc)

# The tiles are black boxes with their slow view where one exists; the SRAM comes from its own view.
ENGINE_MACRO_LIBS = $(wildcard build/tile/views/cre_tile_slow.lib) $(ASAP7_LIBS)/fakeram7_256x256.lib
$(ENGINE_NETLIST): $(ENGINE_RTL) constraints/engine_func.sdc tools/synth.tcl tools/flow.mk
	$(call gatesyn_run,$@,build/synth_engine/reports,cre_engine,$(ENGINE_RTL),constraints/engine_func.sdc,$(ENGINE_MACRO_LIBS),cre_tile)

# LAYOUT
# One ORFS work folder a level; each stage target starts again from the saved stage before it.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(2) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	-o $(CURDIR)/build/$(1)/orfs/results/asap7/cre_$(1)/base/1_2_yosys.v \
	-o $(CURDIR)/build/$(1)/orfs/results/asap7/cre_$(1)/base/1_2_yosys.sdc
results = build/$(1)/orfs/results/asap7/cre_$(1)/base

define layout_level
.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) layout-$(1)
floorplan-$(1): $(2)
	mkdir -p $(call results,$(1))
	cp $(2) $(call results,$(1))/1_2_yosys.v
	cp flow/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1),$(2)) do-1_synth do-floorplan
place-$(1): | $(call results,$(1))/2_floorplan.odb
	$(call orfs,$(1),$(2)) do-place
cts-$(1): | $(call results,$(1))/3_place.odb
	$(call orfs,$(1),$(2)) do-cts
route-$(1): | $(call results,$(1))/4_cts.odb
	$(call orfs,$(1),$(2)) do-route
final-$(1): | $(call results,$(1))/5_route.odb
	$(call orfs,$(1),$(2)) do-finish do-gds
layout-$(1): $(2)
	$(call orfs,$(1),$(2)) finish

$(call results,$(1))/2_floorplan.odb:
	$(MAKE) floorplan-$(1)
$(call results,$(1))/3_place.odb: | $(call results,$(1))/2_floorplan.odb
	$(MAKE) place-$(1)
$(call results,$(1))/4_cts.odb: | $(call results,$(1))/3_place.odb
	$(MAKE) cts-$(1)
$(call results,$(1))/5_route.odb: | $(call results,$(1))/4_cts.odb
	$(MAKE) route-$(1)
endef

$(eval $(call layout_level,tile,$(TILE_NETLIST)))
$(eval $(call layout_level,engine,$(ENGINE_NETLIST)))

# TILE VIEWS AND EXPORTS
TILE_RESULTS := $(call results,tile)
TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_VIEW_SDC := build/tile/views/cre_tile_views.sdc
laypnr_run = $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

.PHONY: views-tile def-tile image-tile
views-tile: $(TILE_RESULTS)/6_final.odb
	mkdir -p build/tile/views build/tile/final
	grep -v set_driving_cell constraints/tile_func.sdc > $(TILE_VIEW_SDC)
	VIEW_LEFS="$(TILE_LEFS)" VIEW_LIBS="$(call asap7_libs,R,SS) $(call asap7_libs,L,SS) $(call asap7_libs,SL,SS)" \
	VIEW_DB=$< VIEW_SDC=$(TILE_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIB=build/tile/views/cre_tile_slow.lib VIEW_LEF=build/tile/views/cre_tile.lef \
	$(call laypnr_run,flow/tile/views.tcl,build/tile/views/slow.log)
	VIEW_LEFS="$(TILE_LEFS)" VIEW_LIBS="$(call asap7_libs,R,FF) $(call asap7_libs,L,FF) $(call asap7_libs,SL,FF)" \
	VIEW_DB=$< VIEW_SDC=$(TILE_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIB=build/tile/views/cre_tile_fast.lib \
	$(call laypnr_run,flow/tile/views.tcl,build/tile/views/fast.log)
	VIEW_LEFS="$(TILE_LEFS)" VIEW_LIBS="$(call asap7_libs,R,TT) $(call asap7_libs,L,TT) $(call asap7_libs,SL,TT)" \
	VIEW_DB=$< VIEW_SDC=$(TILE_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIB=build/tile/views/cre_tile_typ.lib \
	$(call laypnr_run,flow/tile/views.tcl,build/tile/views/typ.log)
	DEF_DB=$< DEF_OUT=build/tile/final/cre_tile.def $(call laypnr_run,flow/tile/def.tcl,build/tile/final/def.log)
	cp $(TILE_RESULTS)/6_final.gds build/tile/final/cre_tile.gds

# STAGE=3_place gives build/tile/3_place.def, the placed layout for sign-off's early run.
STAGE ?= 3_place
def-tile:
	DEF_DB=$(TILE_RESULTS)/$(STAGE).odb DEF_OUT=build/tile/$(STAGE).def \
	$(call laypnr_run,flow/tile/def.tcl,build/tile/$(STAGE).def.log)

# OpenROAD's save_image failed here offscreen (GUI-0078), so KLayout draws the picture.
image-tile: def-tile
	IMAGE_LEFS="$(TILE_LEFS)" IMAGE_DEF=build/tile/$(STAGE).def IMAGE_OUT=$(CURDIR)/build/tile/$(STAGE).png \
	klayout -zz -r flow/tile/image.py > build/tile/$(STAGE).png.log 2>&1

# STAGE=3_place times that stage at the slow corner with the functional constraints.
REPORT_TREE = $(if $(filter 2_% 3_%,$(STAGE)),0,1)
.PHONY: report-tile
report-tile:
	REPORT_LEFS="$(TILE_LEFS)" REPORT_LIBS="$(call asap7_libs,R,SS) $(call asap7_libs,L,SS) $(call asap7_libs,SL,SS)" \
	REPORT_DB=$(TILE_RESULTS)/$(STAGE).odb REPORT_TREE=$(REPORT_TREE) PLATFORM_DIR=$(PLATFORM_DIR) \
	TILE_FLOW_DIR=flow/tile $(if $(filter 5_%,$(STAGE)),REPORT_GLOBAL_ROUTE=1) \
	$(call laypnr_run,flow/tile/report.tcl,build/tile/$(STAGE).timing.txt)
	grep -E "^worst slack|^tns|Design area" build/tile/$(STAGE).timing.txt
