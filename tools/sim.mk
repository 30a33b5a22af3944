# Scan shift and reset X checks, simulated with poppy in four states.

SIM_CHECK_THREADS := 4
SIM_CHECK := poppy sim --threads $(SIM_CHECK_THREADS) --seed 1
SIM_LAYPNR ?= laypnr

# verdict of one run: log, word of its PASS and FAIL lines, target name
sim_verdict = status=$$?; last=$$(grep -v '^$$' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "$(2) PASS" ] && ! grep -q '$(2) FAIL' $(1); then \
	  echo "$(3): PASS"; \
	else \
	  echo "$(3): FAIL (exit $$status), see $(1)"; grep -m 5 '$(2) FAIL\|ERROR\|rror:\|wrong' $(1); exit 1; \
	fi

# a run that must fail: log, word, what was broken
sim_expect_fail = status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(2) FAIL' $(1); then \
	  echo "  $(3): failed as it must (exit $$status)"; grep -m 3 '$(2) FAIL\|wrong' $(1) | sed 's/^/    /'; \
	else \
	  echo "  $(3): the check passed a bad input, see $(1)"; exit 1; \
	fi

# SCAN SHIFT
# Cell models come from the slow Liberty files; the clock gate, which those leave out, is the bench's
# stand-in. The top is taken from its placed database (from release 1.4 its final one, without the fill
# cells), the tiles from their routed netlist.
SCAN_DIR := build/scan$(GRADE)
SCAN_TILE_NETLIST ?= build/tile$(GRADE)/orfs/results/asap7/cre_tile/base/6_final.v
SCAN_ENGINE_DB ?= build/engine$(GRADE)/orfs/results/asap7/cre_engine/base/3_place.odb
SCAN_ENGINE_NETLIST := $(SCAN_DIR)/cre_engine_3_place.v
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_MODELS := $(SCAN_CELLS) tests/models/ICGx1_ASAP7_75t_R.sv tests/models/ICGx8DC_ASAP7_75t_SL.sv \
	tests/models/ICGx5p33DC_ASAP7_75t_SL.sv tests/models/ICGx4_ASAP7_75t_R.sv \
	rtl/model/fakeram7_256x256.sv

$(SCAN_CELLS): $(SCAN_LIBS)
	@mkdir -p $(SCAN_DIR)
	@echo "scan: cell models from $(words $(SCAN_LIBS)) Liberty files"
	@yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) write_verilog -noattr $@"

# Rewritten whenever the placed database is newer; the placement itself is never rerun from here.
.PHONY: scan-netlist-engine
scan-netlist-engine:
	@test -f $(SCAN_ENGINE_DB) || { echo "scan-netlist-engine: no $(SCAN_ENGINE_DB), run make place-engine"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@if [ ! -f $(SCAN_ENGINE_NETLIST) ] || [ $(SCAN_ENGINE_DB) -nt $(SCAN_ENGINE_NETLIST) ]; then \
	  SCAN_DB=$(SCAN_ENGINE_DB) SCAN_NETLIST=$(SCAN_ENGINE_NETLIST) \
	  $(SIM_LAYPNR) -no_init -threads $(SIM_CHECK_THREADS) -exit flow/scan_netlist.tcl \
	    > $(SCAN_DIR)/write_engine.log 2>&1 || { tail -20 $(SCAN_DIR)/write_engine.log; exit 1; }; \
	  echo "scan-netlist-engine: $(SCAN_ENGINE_NETLIST) from $(SCAN_ENGINE_DB)"; \
	fi

# chains of a level: top, netlists, chain table, log
scan_trace = python3 scripts/scan_chains.py --top $(1) --out $(3) $(2) > $(4) 2>&1; status=$$?; \
	cat $(4); test $$status -eq 0 || { echo "scan: chains of $(1) do not trace"; exit 1; }

# one shift run: file list, chain table, log
scan_sim = $(SIM_CHECK) -f $(1) --top scan_tb +chains=$(2) > $(3) 2>&1

scan_files = printf '%s\n' $(SCAN_MODELS) $(1) tests/scan_$(2).sv tests/scan_tb.sv > $(3)

.PHONY: scan scan-tile scan-engine scan-tile-broken scan-engine-broken
scan: scan-tile scan-engine

scan-tile: $(SCAN_CELLS)
	@test -f $(SCAN_TILE_NETLIST) || { echo "scan-tile: no $(SCAN_TILE_NETLIST), run make final-tile"; exit 1; }
	@$(call scan_trace,cre_tile,$(SCAN_TILE_NETLIST),$(SCAN_DIR)/tile_chains.txt,$(SCAN_DIR)/tile_chains.log)
	@$(call scan_files,$(SCAN_TILE_NETLIST),tile,$(SCAN_DIR)/tile.f)
	@$(call scan_sim,$(SCAN_DIR)/tile.f,$(SCAN_DIR)/tile_chains.txt,$(SCAN_DIR)/tile.log); \
	$(call sim_verdict,$(SCAN_DIR)/tile.log,SCAN,scan-tile)

scan-engine: $(SCAN_CELLS) scan-netlist-engine
	@test -f $(SCAN_TILE_NETLIST) || { echo "scan-engine: no $(SCAN_TILE_NETLIST), run make final-tile"; exit 1; }
	@$(call scan_trace,cre_engine,$(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_DIR)/engine_chains.txt,$(SCAN_DIR)/engine_chains.log)
	@$(call link_fault_check,$(LINK_FAULT_TABLE),$(SCAN_DIR)/link_fault.log)
	@$(call scan_files,$(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST),engine,$(SCAN_DIR)/engine.f)
	@$(call scan_sim,$(SCAN_DIR)/engine.f,$(SCAN_DIR)/engine_chains.txt,$(SCAN_DIR)/engine.log); \
	$(call sim_verdict,$(SCAN_DIR)/engine.log,SCAN,scan-engine)

# LINK FAULT PLACES
# The host reads the four link_fault registers at the places that the integration notes give for each part,
# doc/link_fault.tsv (1.35 GHz) and doc/link_fault_g145.tsv. make link-fault-table writes the table from
# the final netlist. With the frozen base (ENGINE_FROM_BASE) the registers are the spare flops that the change
# wired.
LINK_FAULT_TABLE := doc/link_fault$(GRADE).tsv
LINK_FAULT_REGISTERS := build/engine/change/registers.tsv

# table, log
link_fault_check = python3 scripts/scan_chains.py --top cre_engine --places $(1) $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST) \
	> $(2) 2>&1; status=$$?; grep '^table\|scan_chains:' $(2); \
	test $$status -eq 0 || { echo "scan: link_fault is not at the places of $(1)"; exit 1; }

.PHONY: link-fault-table
link-fault-table: scan-netlist-engine
	@finds=""; for bit in 0 1 2 3; do \
	  register="u_hub.link_fault[$$bit]\$$_SDFF_PP0_"; flop=$$register; \
	  if [ -n "$(ENGINE_FROM_BASE)" ]; then \
	    flop=$$(awk -F'\t' -v register="$$register" '$$2 == register { print $$1 }' $(LINK_FAULT_REGISTERS)); \
	    test -n "$$flop" || { echo "link-fault-table: $$register is not in $(LINK_FAULT_REGISTERS)"; exit 1; }; \
	  fi; \
	  finds="$$finds --find link_fault[$$bit]=$$flop"; \
	done; \
	python3 scripts/scan_chains.py --top cre_engine $$finds --find-table $(LINK_FAULT_TABLE) \
	  $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST) | grep '^place'

# Bad inputs that must fail: chain 1 of the tile cut in its middle flop, seen both by the chain trace and
# by the shift run against the good chain table, and the good tile run against a table with chain 0 one
# flop longer and one with chain 1 of the other polarity.
SCAN_BROKEN := $(SCAN_DIR)/broken
scan-tile-broken: $(SCAN_CELLS)
	@test -f $(SCAN_TILE_NETLIST) || { echo "scan-tile-broken: no $(SCAN_TILE_NETLIST), run make final-tile"; exit 1; }
	@rm -rf $(SCAN_BROKEN)/tile && mkdir -p $(SCAN_BROKEN)/tile
	@python3 scripts/scan_chains.py --top cre_tile --out $(SCAN_BROKEN)/tile/good.txt --cut 1 \
	  --cut-out $(SCAN_BROKEN)/tile/cut.v $(SCAN_TILE_NETLIST) | tail -n 1
	@python3 scripts/scan_chains.py --top cre_tile $(SCAN_BROKEN)/tile/cut.v > $(SCAN_BROKEN)/tile/trace.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ]; then echo "  chain trace of the cut tile: failed as it must"; \
	  grep 'scan_chains:' $(SCAN_BROKEN)/tile/trace.log | sed 's/^/    /'; \
	else echo "  chain trace of the cut tile: passed a bad input"; exit 1; fi
	@$(call scan_files,$(SCAN_BROKEN)/tile/cut.v,tile,$(SCAN_BROKEN)/tile/cut.f)
	@$(call scan_sim,$(SCAN_BROKEN)/tile/cut.f,$(SCAN_BROKEN)/tile/good.txt,$(SCAN_BROKEN)/tile/cut.log); \
	$(call sim_expect_fail,$(SCAN_BROKEN)/tile/cut.log,SCAN,shift run of the cut tile)
	@$(call scan_files,$(SCAN_TILE_NETLIST),tile,$(SCAN_BROKEN)/tile/good.f)
	@awk '$$1 == 0 { $$3 += 1 } { print }' $(SCAN_BROKEN)/tile/good.txt > $(SCAN_BROKEN)/tile/longer.txt
	@$(call scan_sim,$(SCAN_BROKEN)/tile/good.f,$(SCAN_BROKEN)/tile/longer.txt,$(SCAN_BROKEN)/tile/longer.log); \
	$(call sim_expect_fail,$(SCAN_BROKEN)/tile/longer.log,SCAN,chain 0 expected one flop longer)
	@awk '$$1 == 1 { $$4 = 1 - $$4 } { print }' $(SCAN_BROKEN)/tile/good.txt > $(SCAN_BROKEN)/tile/polarity.txt
	@$(call scan_sim,$(SCAN_BROKEN)/tile/good.f,$(SCAN_BROKEN)/tile/polarity.txt,$(SCAN_BROKEN)/tile/polarity.log); \
	$(call sim_expect_fail,$(SCAN_BROKEN)/tile/polarity.log,SCAN,chain 1 expected at the other polarity)
	@echo "scan-tile-broken: every bad input failed"

# Chain 2 of the top cut in its middle flop, and a table with link_fault[2] one place later.
scan-engine-broken: $(SCAN_CELLS) scan-netlist-engine
	@test -f $(SCAN_TILE_NETLIST) || { echo "scan-engine-broken: no $(SCAN_TILE_NETLIST), run make final-tile"; exit 1; }
	@rm -rf $(SCAN_BROKEN)/engine && mkdir -p $(SCAN_BROKEN)/engine
	@python3 scripts/scan_chains.py --top cre_engine --out $(SCAN_BROKEN)/engine/good.txt --cut 2 \
	  --cut-out $(SCAN_BROKEN)/engine/cut.v $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST) | tail -n 1
	@python3 scripts/scan_chains.py --top cre_engine $(SCAN_BROKEN)/engine/cut.v $(SCAN_TILE_NETLIST) \
	  > $(SCAN_BROKEN)/engine/trace.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ]; then echo "  chain trace of the cut top: failed as it must"; \
	  grep 'scan_chains:' $(SCAN_BROKEN)/engine/trace.log | sed 's/^/    /'; \
	else echo "  chain trace of the cut top: passed a bad input"; exit 1; fi
	@$(call scan_files,$(SCAN_BROKEN)/engine/cut.v $(SCAN_TILE_NETLIST),engine,$(SCAN_BROKEN)/engine/cut.f)
	@$(call scan_sim,$(SCAN_BROKEN)/engine/cut.f,$(SCAN_BROKEN)/engine/good.txt,$(SCAN_BROKEN)/engine/cut.log); \
	$(call sim_expect_fail,$(SCAN_BROKEN)/engine/cut.log,SCAN,shift run of the cut top)
	@awk -F'\t' -v OFS='\t' '$$1 == "link_fault[2]" { $$4 += 1 } { print }' $(LINK_FAULT_TABLE) \
	  > $(SCAN_BROKEN)/engine/link_fault.tsv
	@! cmp -s $(LINK_FAULT_TABLE) $(SCAN_BROKEN)/engine/link_fault.tsv
	@if ( $(call link_fault_check,$(SCAN_BROKEN)/engine/link_fault.tsv,$(SCAN_BROKEN)/engine/link_fault.log) ) \
	  > /dev/null 2>&1; then echo "  link_fault[2] one place later in the table: passed a bad input"; exit 1; \
	elif grep -q 'link_fault\[2\]: .* where the table has' $(SCAN_BROKEN)/engine/link_fault.log; then \
	  echo "  link_fault[2] one place later in the table: failed as it must"; \
	else echo "  link_fault[2] one place later in the table: failed for another reason"; exit 1; fi
	@echo "scan-engine-broken: every bad input failed"

# RESET X
# The engine's RTL from an all-X start, rst_n low for 16 cycles, then every control output is checked.
RESET_X_DIR := build/resetx
RESET_X_DESIGN := designs/engine.json
RESET_X_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESET_X_DESIGN)"))["files"]))' 2>/dev/null)
RESET_X_MODELS := rtl/model/fakeram7_256x256.sv tests/models/ICGx1_ASAP7_75t_R.sv

reset_x_run = printf '%s\n' $(1) $(RESET_X_MODELS) tests/reset_x_tb.sv > $(2).f && \
	$(SIM_CHECK) -f $(2).f --top reset_x_tb > $(2).log 2>&1

.PHONY: reset-x reset-x-broken
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@$(call reset_x_run,$(RESET_X_RTL),$(RESET_X_DIR)/engine); \
	$(call sim_verdict,$(RESET_X_DIR)/engine.log,RESET X,reset-x)

# A copy of the RTL whose hub queues lose the reset of their entry count must fail.
RESET_X_BROKEN := $(RESET_X_DIR)/broken
reset-x-broken:
	@rm -rf $(RESET_X_BROKEN) && mkdir -p $(RESET_X_BROKEN)
	@grep -vxF "      count <= '0;" rtl/cre_hub_queue.sv > $(RESET_X_BROKEN)/cre_hub_queue.sv; \
	! cmp -s rtl/cre_hub_queue.sv $(RESET_X_BROKEN)/cre_hub_queue.sv || \
	  { echo "reset-x-broken: the queue count reset was not found"; exit 1; }
	@diff rtl/cre_hub_queue.sv $(RESET_X_BROKEN)/cre_hub_queue.sv | sed 's/^/  /'; true
	@$(call reset_x_run,$(patsubst rtl/cre_hub_queue.sv,$(RESET_X_BROKEN)/cre_hub_queue.sv,$(RESET_X_RTL)),$(RESET_X_BROKEN)/engine); \
	$(call sim_expect_fail,$(RESET_X_BROKEN)/engine.log,RESET X,queue count without reset)
	@echo "reset-x-broken: the bad input failed"

# RANDOM START
# Extra arguments of a bench run in which one module's registers start at random two-state values:
# seed, module.
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
