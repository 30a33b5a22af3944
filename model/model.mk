MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT := 300

# name, source model, constant edits
MODEL_RUNS := credit_link fire_pipe fire_pipe_progress
MODEL_FAILS := credit_link_no_first_pass credit_link_ring_outward \
	credit_link_ring_no_repeat credit_link_one_sided_reset fire_pipe_keep_read_ahead

credit_link_source := credit_link
credit_link_edit :=
fire_pipe_source := fire_pipe
fire_pipe_edit := s/^  PROGRESS: true;/  PROGRESS: false;/
fire_pipe_progress_source := fire_pipe
fire_pipe_progress_edit := s/^  REDUCE_STAGES: 7;/  REDUCE_STAGES: 3;/; s/^  DATA_FLITS: 2;/  DATA_FLITS: 1;/

# each of these must fail, with the message given
credit_link_no_first_pass_source := credit_link
credit_link_no_first_pass_edit := s/^  SCRIPT: 0;/  SCRIPT: 1;/; s/^  RESETS: 1;/  RESETS: 0;/
credit_link_no_first_pass_expect := tree not configured
credit_link_ring_outward_source := credit_link
credit_link_ring_outward_edit := s/^  SCRIPT: 0;/  SCRIPT: 2;/; s/^  RESETS: 1;/  RESETS: 0;/
credit_link_ring_outward_expect := ring not configured
credit_link_ring_no_repeat_source := credit_link
credit_link_ring_no_repeat_edit := s/^  SCRIPT: 0;/  SCRIPT: 3;/; s/^  RESETS: 1;/  RESETS: 0;/
credit_link_ring_no_repeat_expect := ring not configured
credit_link_one_sided_reset_source := credit_link
credit_link_one_sided_reset_edit := s/^  ONE_SIDED_RESET: false;/  ONE_SIDED_RESET: true;/
credit_link_one_sided_reset_expect := credits conserved on a running link
fire_pipe_keep_read_ahead_source := fire_pipe
fire_pipe_keep_read_ahead_edit := s/^  PROGRESS: true;/  PROGRESS: false;/; s/^  CLEAR_ON_LENGTH: true;/  CLEAR_ON_LENGTH: false;/
fire_pipe_keep_read_ahead_expect := paired with the wrong reduction

.PHONY: model model-tool
model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install it (apt-get install rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found"; exit 1; }

# generate, compile and run one verifier, log in $(MODEL_DIR)/NAME.log
define model_run
$(MODEL_DIR)/$(1).log: model/$($(1)_source).m model/model.mk | model-tool
	@mkdir -p $(MODEL_DIR)
	sed '$($(1)_edit)' model/$($(1)_source).m > $(MODEL_DIR)/$(1).m
	@[ -z '$($(1)_edit)' ] || ! cmp -s model/$($(1)_source).m $(MODEL_DIR)/$(1).m || { echo "model: $(1): constant edit matched nothing"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection off $(MODEL_DIR)/$(1).m --output $(MODEL_DIR)/$(1).c
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) --color=never > $(MODEL_DIR)/$(1).run 2>&1; status=$$$$?; \
	echo "exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" >> $(MODEL_DIR)/$(1).run; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	grep -q "states, .* rules fired" $(MODEL_DIR)/$(1).run || { echo "model: $(1) did not finish, see $(MODEL_DIR)/$(1).run"; exit 1; }; \
	mv $(MODEL_DIR)/$(1).run $(MODEL_DIR)/$(1).log
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_FAILS),$(eval $(call model_run,$(run))))

model: $(foreach run,$(MODEL_RUNS) $(MODEL_FAILS),$(MODEL_DIR)/$(run).log)
	@fail=0; \
	for run in $(MODEL_RUNS); do \
	  if grep -q "No error found" $(MODEL_DIR)/$$run.log && grep -q "^exit 0 " $(MODEL_DIR)/$$run.log; then \
	    echo "model: $$run passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$$run.log)"; \
	  else echo "model: $$run FAILED, see $(MODEL_DIR)/$$run.log"; fail=1; fi; \
	done; \
	$(foreach run,$(MODEL_FAILS),\
	  if grep -q "$($(run)_expect)" $(MODEL_DIR)/$(run).log && ! grep -q "^exit 0 " $(MODEL_DIR)/$(run).log; then \
	    echo "model: $(run) failed as expected ($($(run)_expect))"; \
	  else echo "model: $(run) did not show '$($(run)_expect)', see $(MODEL_DIR)/$(run).log"; fail=1; fi;) \
	exit $$fail
