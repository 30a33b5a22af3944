# Flat timing and clock of the top with its tiles as routed netlists, in laypnr, and the IR drop sum of
# the levels. Each check prints figure lines and ends with its PASS or FAIL line.

FLAT_DIR := build/flat$(GRADE)
FLAT_LAYPNR ?= laypnr
FLAT_THREADS := 4
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# INPUTS
# FLAT_SOURCE=signoff reads each level as its sign-off run left it. FLAT_SOURCE=place stands in for the
# top until it has signed off: a netlist and estimated wires written from one of its saved stages.
FLAT_SOURCE ?= signoff
FLAT_RESULTS ?= $(FLAT_DIR)/$(FLAT_SOURCE)
FLAT_TILE_SIGNOFF ?= build/signoff/tile$(GRADE)
FLAT_ENGINE_SIGNOFF ?= build/signoff/engine$(GRADE)
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF ?=
flat_tile_spef = $(or $(FLAT_TILE_SPEF),$(FLAT_TILE_SIGNOFF)/parasitics/$(1).spef)

FLAT_TOP_NETLIST_signoff = $(FLAT_ENGINE_SIGNOFF)/layout/final.v
flat_top_spef_signoff = $(FLAT_ENGINE_SIGNOFF)/parasitics/$(1).spef
FLAT_PLACE_DB ?= build/engine$(GRADE)/orfs/results/asap7/cre_engine/base/3_place.odb
FLAT_ESTIMATE ?= placement
FLAT_TOP_NETLIST_place = $(FLAT_RESULTS)/cre_engine.v
flat_top_spef_place = $(FLAT_RESULTS)/cre_engine.spef
FLAT_TOP_NETLIST = $(FLAT_TOP_NETLIST_$(FLAT_SOURCE))
FLAT_TOP_SPEF ?=
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(call flat_top_spef_$(FLAT_SOURCE),$(1)))

# LIBERTY
# R, L and SL cells at the session's corner, and the SRAM's one typical view, which the SDC derates.
flat_libs = $(foreach vt,RVT LVT SLVT,$(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(FLAT_NLDM)/fakeram7_256x256.lib

# PLACED TOP WIRES
# Written again whenever the saved stage is newer or another one is named. The stage is no prerequisite,
# so that this never starts the layout flow.
FLAT_PLACE_STAMP = $(FLAT_RESULTS)/cre_engine.from
.PHONY: flat-place-wires
flat-place-wires: flow/flat_wires.tcl $(call flat_libs,SS)
	@test -f $(FLAT_PLACE_DB) || { echo "flat-place-wires: no $(FLAT_PLACE_DB)"; exit 1; }
	@mkdir -p $(FLAT_RESULTS)
	@if [ ! -f $(call flat_top_spef_place) ] || [ $(FLAT_PLACE_DB) -nt $(call flat_top_spef_place) ] || \
		[ flow/flat_wires.tcl -nt $(call flat_top_spef_place) ] || \
		[ "$$(cat $(FLAT_PLACE_STAMP) 2>/dev/null)" != "$(FLAT_PLACE_DB) $(FLAT_ESTIMATE)" ]; then \
		rm -f $(FLAT_PLACE_STAMP); \
		FLAT_LIBS="$(call flat_libs,SS)" FLAT_TOP_DB=$(FLAT_PLACE_DB) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST_place) FLAT_TOP_SPEF=$(call flat_top_spef_place) \
		FLAT_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		$(FLAT_LAYPNR) -no_init -threads $(FLAT_THREADS) -exit flow/flat_wires.tcl > $(FLAT_RESULTS)/wires.log 2>&1 \
			|| { tail -20 $(FLAT_RESULTS)/wires.log; exit 1; }; \
		echo "$(FLAT_PLACE_DB) $(FLAT_ESTIMATE)" > $(FLAT_PLACE_STAMP); \
		echo "flat-place-wires: $(FLAT_TOP_NETLIST_place) and its wires ($(FLAT_ESTIMATE)) from $(FLAT_PLACE_DB)"; \
	fi

FLAT_PREPARE_signoff :=
FLAT_PREPARE_place := flat-place-wires

# SESSIONS
# One mode and one corner a session: with several corners loaded, latencies and views mix. A missing
# input leaves no summary, which the report counts as a failure.
flat_summary = $(FLAT_RESULTS)/$(1)/$(2)/summary.tsv
flat_inputs = $(FLAT_TOP_NETLIST) $(call flat_top_spef,$(2)) $(FLAT_TILE_NETLIST) $(call flat_tile_spef,$(2)) \
	constraints/engine$(GRADE)_$(1).sdc

define flat_session
$(call flat_summary,$(1),$(2)): $(wildcard $(call flat_inputs,$(1),$(2))) flow/flat_timing.tcl $(call flat_libs,$(2))
	@rm -f $$@ && mkdir -p $$(dir $$@)
	@for input in $(call flat_inputs,$(1),$(2)); do \
		test -f $$$$input || { echo "flat $(1) $(2): $$$$input is missing"; exit 1; }; \
	done
	@echo "flat $(1) $(2): timing $(FLAT_TOP_NETLIST) with $(words $(call flat_libs,$(2))) Liberty files"
	@start=$$$$(date +%s); \
	FLAT_OUT=$$(dir $$@) FLAT_TOP=cre_engine FLAT_TILE=cre_tile FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call flat_tile_spef,$(2)) \
	FLAT_SDC=constraints/engine$(GRADE)_$(1).sdc \
	$(FLAT_LAYPNR) -no_init -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $$(dir $$@)session.log 2>&1 \
		|| { tail -20 $$(dir $$@)session.log; exit 1; }; \
	echo "flat $(1) $(2): $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_SUMMARIES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_summary,$(mode),$(corner))))
FLAT_FUNC_SUMMARIES = $(foreach corner,$(FLAT_CORNERS),$(call flat_summary,func,$(corner)))

# A failed session is left to the report, which fails on its missing summary. Sessions run one at a
# time, so that FLAT_THREADS is all they take.
flat_sessions = $(if $(FLAT_PREPARE_$(FLAT_SOURCE)),$(MAKE) --no-print-directory $(FLAT_PREPARE_$(FLAT_SOURCE)) &&) \
	$(MAKE) --no-print-directory -j1 -k $(1) || true

# report into a file, keeping its status: arguments, file
flat_report = set -o pipefail; $(PYTHON) scripts/flat_report.py $(1) | tee $(2)

# CHECKS
.PHONY: flat-timing flat-clock ir-sum flat-timing-broken flat-clock-broken ir-sum-broken flat-broken
flat-timing:
	@$(call flat_sessions,$(FLAT_SUMMARIES))
	@$(call flat_report,timing --results $(FLAT_RESULTS),$(FLAT_RESULTS)/timing.txt)

flat-clock:
	@$(call flat_sessions,$(FLAT_FUNC_SUMMARIES))
	@$(call flat_report,clock --results $(FLAT_RESULTS) --mode func,$(FLAT_RESULTS)/clock.txt)

IR_TILE_REPORT ?= $(FLAT_TILE_SIGNOFF)/report.json
IR_TOP_REPORT ?= $(FLAT_ENGINE_SIGNOFF)/report.json
ir-sum:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_report,ir --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT),$(FLAT_DIR)/ir_sum.txt)

# FAILING DEMONSTRATIONS
# Each check is run on copies of its real inputs: a control that must pass, then one change at a time
# that must fail with its own FAIL line.
FLAT_BROKEN := $(FLAT_DIR)/broken

# one run of the report: name, arguments, PASS or FAIL, a pattern its FAIL line must hold
flat_expect = $(PYTHON) scripts/flat_report.py $(2) > $(FLAT_BROKEN)/$(1).txt 2>&1; status=$$?; \
	if [ "$(3)" = PASS ]; then \
		if [ $$status -eq 0 ]; then echo "  $(1): passes"; \
		else echo "  $(1): the control failed, see $(FLAT_BROKEN)/$(1).txt"; exit 1; fi; \
	elif [ $$status -ne 0 ] && grep -q 'FAIL.*$(4)' $(FLAT_BROKEN)/$(1).txt; then \
		echo "  $(1): failed as it must"; grep -m 2 '^FAIL' $(FLAT_BROKEN)/$(1).txt | sed 's/^/    /'; \
	else echo "  $(1): the check passed a bad input, see $(FLAT_BROKEN)/$(1).txt"; exit 1; fi

# a case of its own from the control: check, case
flat_case = rm -rf $(FLAT_BROKEN)/$(1)/$(2) && cp -r $(FLAT_BROKEN)/$(1)/control $(FLAT_BROKEN)/$(1)/$(2)

# an awk edit of a tab-separated file in place: file, pattern and action
flat_edit = awk -F'\t' -v OFS='\t' '$(2) 1' $(1) > $(1).new && mv $(1).new $(1)

# sed edits that set every slack of a summary to 5 ps
flat_slack_edits = -e 's/^wns_\([a-z]*\)\t.*/wns_\1\t5.0/' -e 's/^tns_\([a-z]*\)\t.*/tns_\1\t0/' \
	-e 's/^failing_\([a-z]*\)\t.*/failing_\1\t0/'

# a SPEF copy without the section of the net that one pin drives: source, copy, instance/pin
flat_cut_spef = awk -v driver='$(3)' ' \
	BEGIN { pin = driver; sub(/.*\//, "", pin); cell = substr(driver, 1, length(driver) - length(pin) - 1) } \
	/^\*D_NET / { held = $$0 "\n"; inside = 1; drop = 0; next } \
	inside { held = held $$0 "\n"; if ($$1 == "*I" && $$2 == id ":" pin && $$3 == "O") drop = 1; \
		if ($$1 == "*END") { if (drop) cut = 1; else printf "%s", held; inside = 0 }; next } \
	$$1 ~ /^\*[0-9]+$$/ && id == "" { name = $$2; gsub(/\\/, "", name); if (name == cell) id = $$1 } \
	{ print } \
	END { if (!cut) { print "no net driven by " driver > "/dev/stderr"; exit 1 } }' $(1) > $(2)

# The cut net is the one at the start of the worst path across a tile edge at SS, driven by a register
# of the top whose name comes from the RTL.
FLAT_CUT_DRIVER = u_skid.local_tx_valid$$_SDFFE_PP0P_/QN
FLAT_CUT_SPEF = $(FLAT_BROKEN)/timing/cut_SS.spef

flat-timing-broken:
	@$(call flat_sessions,$(FLAT_SUMMARIES))
	@rm -rf $(FLAT_BROKEN)/timing && mkdir -p $(FLAT_BROKEN)/timing
	@for summary in $(FLAT_SUMMARIES); do \
		copy=$(FLAT_BROKEN)/timing/control/$${summary#$(FLAT_RESULTS)/}; mkdir -p $$(dirname $$copy); \
		sed $(flat_slack_edits) $$summary > $$copy || exit 1; \
	done
	@echo "flat-timing-broken: copies of $(FLAT_RESULTS), every slack set to 5 ps"
	@$(call flat_expect,timing-control,timing --results $(FLAT_BROKEN)/timing/control,PASS)
	@$(call flat_case,timing,hold)
	@sed -i 's/^wns_hold\t.*/wns_hold\t-12.5/' $(FLAT_BROKEN)/timing/hold/func/SS/summary.tsv
	@$(call flat_expect,timing-hold-miss,timing --results $(FLAT_BROKEN)/timing/hold,FAIL,hold_wns_func_SS_ps)
	@$(call flat_case,timing,missing)
	@rm $(FLAT_BROKEN)/timing/missing/shift/FF/summary.tsv
	@$(call flat_expect,timing-missing-session,timing --results $(FLAT_BROKEN)/timing/missing,FAIL,shift/FF/summary.tsv is missing)
	@$(call flat_case,timing,stopped)
	@sed -i '/^end$$/d' $(FLAT_BROKEN)/timing/stopped/func/FF/summary.tsv
	@$(call flat_expect,timing-session-stopped,timing --results $(FLAT_BROKEN)/timing/stopped,FAIL,func/FF/summary.tsv stops)
	@$(call flat_case,timing,partial)
	@$(call flat_edit,$(FLAT_BROKEN)/timing/partial/shift/SS/summary.tsv,$$1 == "unannotated" && !done { $$1 = "partial"; done = 1 } \
		$$1 == "annotation_unannotated" { $$2 -= 1 } $$1 == "annotation_partial" { $$2 += 1 })
	@$(call flat_expect,timing-partial-driver,timing --results $(FLAT_BROKEN)/timing/partial,FAIL,shift_SS: .* only part of net)
	@$(call flat_case,timing,unlisted)
	@$(call flat_edit,$(FLAT_BROKEN)/timing/unlisted/func/FF/summary.tsv,$$1 == "unannotated" && !done { done = 1; next })
	@$(call flat_expect,timing-driver-unlisted,timing --results $(FLAT_BROKEN)/timing/unlisted,FAIL,func_FF: .* listed where)
	@$(call flat_cut_spef,$(call flat_top_spef,SS),$(FLAT_CUT_SPEF),$(FLAT_CUT_DRIVER))
	@echo 'flat-timing-broken: the SS parasitics of the top without the net of $(FLAT_CUT_DRIVER), timed in a session of their own'
	@$(MAKE) --no-print-directory FLAT_RESULTS=$(FLAT_BROKEN)/timing/cut FLAT_TOP_SPEF=$(FLAT_CUT_SPEF) \
		$(FLAT_BROKEN)/timing/cut/func/SS/summary.tsv
	@$(call flat_case,timing,unannotated)
	@sed $(flat_slack_edits) $(FLAT_BROKEN)/timing/cut/func/SS/summary.tsv > $(FLAT_BROKEN)/timing/unannotated/func/SS/summary.tsv
	@$(call flat_expect,timing-unannotated-driver,timing --results $(FLAT_BROKEN)/timing/unannotated,FAIL,local_tx_valid.* has no parasitics)

# The control sets every arrival to 500 ps, within each limit, so that each change below is the only fault.
flat-clock-broken:
	@$(call flat_sessions,$(FLAT_FUNC_SUMMARIES))
	@rm -rf $(FLAT_BROKEN)/clock && mkdir -p $(FLAT_BROKEN)/clock
	@for summary in $(FLAT_FUNC_SUMMARIES); do \
		arrivals=$$(dirname $$summary)/clock_arrivals.tsv; \
		copy=$(FLAT_BROKEN)/clock/control/$${arrivals#$(FLAT_RESULTS)/}; mkdir -p $$(dirname $$copy); \
		awk -F'\t' -v OFS='\t' '{ $$3 = 500; $$4 = 500 } 1' $$arrivals > $$copy && cp $$summary $$(dirname $$copy)/ || exit 1; \
	done
	@echo "flat-clock-broken: copies of the func arrivals in $(FLAT_RESULTS), every arrival set to 500 ps"
	@$(call flat_expect,clock-control,clock --results $(FLAT_BROKEN)/clock/control,PASS)
	@$(call flat_case,clock,tile)
	@$(call flat_edit,$(FLAT_BROKEN)/clock/tile/func/SS/clock_arrivals.tsv,$$1 ~ /g_tile\[7\]/ && !done { $$3 = 570; $$4 = 570; done = 1 })
	@$(call flat_expect,clock-tile-skew,clock --results $(FLAT_BROKEN)/clock/tile,FAIL,clock_skew_tile7_SS_ps)
	@$(call flat_case,clock,insertion)
	@$(call flat_edit,$(FLAT_BROKEN)/clock/insertion/func/FF/clock_arrivals.tsv,$$1 == "top" && !done { $$3 = 660; $$4 = 660; done = 1 })
	@$(call flat_expect,clock-insertion,clock --results $(FLAT_BROKEN)/clock/insertion,FAIL,clock_insertion_max_FF_ps)
	@$(call flat_case,clock,sram)
	@sed -i '/^sram\t/d' $(FLAT_BROKEN)/clock/sram/func/FF/clock_arrivals.tsv
	@$(call flat_expect,clock-no-sram,clock --results $(FLAT_BROKEN)/clock/sram,FAIL,SRAM clock pins)

# Until the top has signed off, its report is stood in for by a copy of the tile's with the figure set.
ir_copy = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	report["figures"]["ir_drop_pct"] = float(sys.argv[3]); json.dump(report, open(sys.argv[2], "w"))' $(1) $(2) $(3)
IR_TOP_BASE = $(if $(wildcard $(IR_TOP_REPORT)),$(IR_TOP_REPORT),$(IR_TILE_REPORT))

ir-sum-broken:
	@rm -rf $(FLAT_BROKEN)/ir && mkdir -p $(FLAT_BROKEN)/ir
	@echo "ir-sum-broken: copies of $(IR_TILE_REPORT) and $(IR_TOP_BASE)"
	@$(call ir_copy,$(IR_TOP_BASE),$(FLAT_BROKEN)/ir/top.json,1.8)
	@$(call flat_expect,ir-control,ir --tile $(IR_TILE_REPORT) --top $(FLAT_BROKEN)/ir/top.json,PASS)
	@$(call ir_copy,$(IR_TILE_REPORT),$(FLAT_BROKEN)/ir/tile.json,0.6)
	@$(call flat_expect,ir-tile-share,ir --tile $(FLAT_BROKEN)/ir/tile.json --top $(FLAT_BROKEN)/ir/top.json,FAIL,ir_drop_tile_pct)
	@$(call ir_copy,$(IR_TOP_BASE),$(FLAT_BROKEN)/ir/top_over.json,2.4)
	@$(call flat_expect,ir-sum-over,ir --tile $(IR_TILE_REPORT) --top $(FLAT_BROKEN)/ir/top_over.json,FAIL,ir_drop_sum_pct)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["ir_drop_pct"]; \
		json.dump(report, open(sys.argv[2], "w"))' $(IR_TILE_REPORT) $(FLAT_BROKEN)/ir/tile.json
	@$(call flat_expect,ir-no-figure,ir --tile $(FLAT_BROKEN)/ir/tile.json --top $(FLAT_BROKEN)/ir/top.json,FAIL,has no figures.ir_drop_pct)
	@$(call flat_expect,ir-no-report,ir --tile $(IR_TILE_REPORT) --top $(FLAT_BROKEN)/ir/missing.json,FAIL,missing.json is missing)

flat-broken: flat-timing-broken flat-clock-broken ir-sum-broken
