# TESTBENCH
# The runs and sources come from the design description. tools/flow.mk defines
# the simulator commands:
#   $(SIM_BUILD) FILELIST TOP          once before the runs (optional)
#   $(SIM_RUN) FILELIST TOP SEED ARGS  one run from the project root, transcript on stdout,
#                                      non-zero exit on a simulator error
# A run passes when the simulator exits 0, its last line is BENCH PASS and no
# line says BENCH FAIL.

BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/engine.json
BENCH_PERIOD ?= 0.741
BENCH_MODELS := rtl/model/fakeram7_256x256.sv tests/models/ICGx1_ASAP7_75t_R.sv
SIM_BUILD ?= true

bench_json = python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); $(1)'
BENCH_SOURCES := $(shell $(call bench_json,print(" ".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))) $(BENCH_MODELS))
BENCH_TOP := $(shell $(call bench_json,print(d["bench"]["top"])))
BENCH_NAMES := $(shell $(call bench_json,print(" ".join(a.replace("+test=", "").replace(" +seed=", "-") for a in d["bench"]["plusargs"]))))

bench_args = $(shell $(call bench_json,print(*[a for a in d["bench"]["plusargs"] if a.replace("+test=", "").replace(" +seed=", "-") == "$(1)"])))
bench_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(1))),1)

.PHONY: bench bench-build
bench: $(addprefix bench-,$(BENCH_NAMES))
	@echo "bench: $(words $(BENCH_NAMES)) runs passed"

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

bench-build: $(BENCH_DIR)/files.f
	$(SIM_BUILD) $(BENCH_DIR)/files.f $(BENCH_TOP)

bench-%: bench-build
	@args="$(call bench_args,$*)"; \
	$(SIM_RUN) $(BENCH_DIR)/files.f $(BENCH_TOP) $(call bench_seed,$(call bench_args,$*)) $$args +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/$*.log 2>&1; status=$$?; \
	last=$$(grep -v '^- \|^$$' $(BENCH_DIR)/$*.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	  echo "bench-$*: FAIL (exit $$status), see $(BENCH_DIR)/$*.log"; grep -m 3 'BENCH FAIL\|ERROR\|Error' $(BENCH_DIR)/$*.log; exit 1; \
	else echo "bench-$*: PASS"; fi
