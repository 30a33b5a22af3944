# TESTBENCH
# The runs and sources come from the design description. tools/flow.mk defines
# the simulator commands:
#   $(SIM_BUILD) FILELIST TOP          once before the runs (optional)
#   $(SIM_RUN) FILELIST TOP SEED ARGS  one run from the project root, transcript on stdout,
#                                      non-zero exit on a simulator error
# A run passes when the simulator exits 0, its last line is BENCH PASS, no line says
# BENCH FAIL and the probe has compared link_fault.

BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/engine.json
BENCH_PERIOD ?= 0.741
BENCH_MODELS := rtl/model/fakeram7_256x256.sv tests/models/ICGx1_ASAP7_75t_R.sv
SIM_BUILD ?= true

# Own runs and the probe, which reads link_fault inside the engine. Neither is in the design
# description, so the sign-off bench never compiles the probe. BENCH_RTL_SWAP names a folder
# whose files replace RTL files of the same name, for mutants.
BENCH_OWN_RUNS := +test=faults +seed=21; +test=faults +seed=22
BENCH_PROBES := tests/cre_tb_probe.sv
BENCH_RTL_SWAP ?=

bench_runs = python3 tests/bench_runs.py $(1) --design $(BENCH_DESIGN) --own "$(BENCH_OWN_RUNS)"
BENCH_SOURCES := $(shell $(call bench_runs,sources) --swap "$(BENCH_RTL_SWAP)" --models $(BENCH_MODELS) \
	--probes $(BENCH_PROBES))
BENCH_TOP := $(shell $(call bench_runs,top))
BENCH_NAMES := $(shell $(call bench_runs,names))

# verdict of one run: log, run name
bench_verdict = status=$$?; \
	last=$$(grep -v '^- \|^$$' $(1) | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1) \
	  || ! grep -q '^probe: link_fault compared' $(1); then \
	  echo "bench-$(2): FAIL (exit $$status), see $(1)"; grep -m 3 'BENCH FAIL\|ERROR\|Error' $(1); \
	  grep -q '^probe: link_fault compared' $(1) || echo "  the probe compared nothing"; exit 1; \
	else echo "bench-$(2): PASS"; fi

bench_args = $(shell $(call bench_runs,args) --name $(1))
bench_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(1))),1)

.PHONY: bench bench-build
bench: $(addprefix bench-,$(BENCH_NAMES)) bench-reset-min
	@echo "bench: $(words $(BENCH_NAMES) $(RESET_STARTS)) runs passed"

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) $(BENCH_SOURCES) tests/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

bench-build: $(BENCH_DIR)/files.f
	$(SIM_BUILD) $(BENCH_DIR)/files.f $(BENCH_TOP)

bench-%: bench-build
	@args="$(call bench_args,$*)"; \
	test -n "$$args" || { echo "bench-$*: no such run"; exit 1; }; \
	$(SIM_RUN) $(BENCH_DIR)/files.f $(BENCH_TOP) $(call bench_seed,$(call bench_args,$*)) $$args +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/$*.log 2>&1; \
	$(call bench_verdict,$(BENCH_DIR)/$*.log,$*)

# RESET AT THE MINIMUM LENGTH
# The reset_min test with the engine started from random register values, and once with rst_n one
# cycle shorter than the minimum, which must fail on the flits that the partners send in the last
# cycle of their hold.
RESET_STARTS := 1 2 3
RESET_SEED := 11

reset_min_run = $(SIM_RUN) $(BENCH_DIR)/files.f $(BENCH_TOP) $(RESET_SEED) $(call SIM_RANDOM_START,$(1),cre_engine) \
	+test=reset_min +seed=$(RESET_SEED) $(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1

.PHONY: bench-reset-min bench-reset-short
bench-reset-min: $(addprefix bench-reset-min-,$(RESET_STARTS))

bench-reset-min-%: bench-build
	@test -n "$(call SIM_RANDOM_START,1,cre_engine)" || { echo "bench-reset-min-$*: no random start for this simulator"; exit 1; }
	@$(call reset_min_run,$*,,$(BENCH_DIR)/reset-min-$*.log); \
	$(call bench_verdict,$(BENCH_DIR)/reset-min-$*.log,reset-min-$*)

bench-reset-short: bench-build
	@test -n "$(call SIM_RANDOM_START,1,cre_engine)" || { echo "bench-reset-short: no random start for this simulator"; exit 1; }
	@$(call reset_min_run,1,+reset_cut=1 +max_cycles=4000,$(BENCH_DIR)/reset-short.log); \
	log=$(BENCH_DIR)/reset-short.log; \
	if grep -q 'rst_n low for 15 cycles' $$log && grep -q 'credit returned for a flit that was never sent' $$log \
	  && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bench-reset-short: failed as it must"; grep -m 4 'rst_n low\|BENCH FAIL' $$log | sed 's/^/  /'; \
	else echo "bench-reset-short: the bench passed a reset one cycle short, see $$log"; exit 1; fi

# ADDER SUM REACH
# A leading-zero count mutant that differs only when the adder's stage-2 sum has its leading one at
# bit 1 cannot be caught by any bench, because no pair of inputs gives that sum. The SAT run proves it
# on a copy of the adder whose first stage is made combinational. At bit 2, which a one-place shift can
# cancel down to, the same run must find the inputs, and the broken target asks it to prove the opposite.
FP_REACH_DIR := build/fp_sum_reach

.PHONY: fp-sum-reach fp-sum-reach-broken
fp-sum-reach:
	@python3 tests/fp_sum_reach.py --lead 1 --expect unreachable --out $(FP_REACH_DIR)
	@python3 tests/fp_sum_reach.py --lead 2 --expect reachable --out $(FP_REACH_DIR)

fp-sum-reach-broken:
	@mkdir -p $(FP_REACH_DIR)/broken
	@python3 tests/fp_sum_reach.py --lead 2 --expect unreachable --out $(FP_REACH_DIR)/broken \
	  > $(FP_REACH_DIR)/broken/verdict.txt 2>&1; status=$$?; cat $(FP_REACH_DIR)/broken/verdict.txt; \
	if [ $$status -ne 0 ] && grep -q 'is reachable, expected unreachable' $(FP_REACH_DIR)/broken/verdict.txt; then \
	  echo "fp-sum-reach-broken: the false claim failed"; \
	else echo "fp-sum-reach-broken: the false claim was not refuted"; exit 1; fi

# LINK FAULT MUTANTS
# Each mutant of the link-overrun stop in a copy of the hub must fail a bench run.
.PHONY: bench-fault-mutants
bench-fault-mutants:
	@python3 scripts/fault_mutants.py --out build/fault_mutants
