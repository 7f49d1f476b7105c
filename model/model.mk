# Murphi models of the context protocol, run by rumur outside CI

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
MODEL_NAMES := fragments ctx_pipeline ctx_pipeline_queue ctx_pipeline_limit ctx_pipeline_wait

# further sizes of the pipeline model, as constant=value; ctx_pipeline itself
# has results 2 to 4 cycles after the walk start and no wait count, and
# ctx_pipeline_wait counts the wait with results up to 5 cycles on the valid
# bits alone, which is what keeps each size within the time limit
MODEL_SIZES_ctx_pipeline_queue := QUEUE_SLOTS=3 RESULT_EARLIEST=0 RESULT_LIMIT=1 WAIT_CHECK=true
MODEL_SIZES_ctx_pipeline_limit := WALK_SLOTS=1 RESULT_LIMIT=5 WAIT_CHECK=true
MODEL_SIZES_ctx_pipeline_wait := VALUE_CHECKS=false WAIT_CHECK=true RESULT_LIMIT=5

# switches that turn a model back to the contract text as written; each run must fail
MODEL_MUTANTS := \
	fragments:POP_FIRST_AT_HEADER \
	fragments:FREE_CHAINS_AFTER_LIST \
	fragments:FREE_AFTER_APPEND \
	fragments:CLEAR_TABLE_AT_RESET \
	ctx_pipeline:SCAN_KEEPS_WRITTEN_WAY \
	ctx_pipeline:RESULT_AFTER_WRITEBACK

.PHONY: model model-mutants

# -O2 -mcx16 only: the generated verifier needs 128-bit compare-and-swap,
# and -march=native is not safe with this compiler
$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# a size whose constant is not found fails
.SECONDARY: $(MODEL_BUILD)/ctx_pipeline_queue.m $(MODEL_BUILD)/ctx_pipeline_limit.m $(MODEL_BUILD)/ctx_pipeline_wait.m
$(MODEL_BUILD)/ctx_pipeline_%.m: $(MODEL_DIR)/ctx_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	@cp $< $@
	@for size in $(MODEL_SIZES_ctx_pipeline_$*); do \
	  constant=$${size%%=*}; value=$${size##*=}; \
	  sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $@; \
	  if ! grep -q "^  $$constant: $$value;" $@; then echo "size $$size: constant not found"; rm -f $@; exit 1; fi; \
	done

# a time-out or any verifier error fails the target
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -3 $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $$name: PASS"; \
	done

# each mutant must end in an error within the time limit
model-mutants:
	@mkdir -p $(MODEL_BUILD)/mutants
	@for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; switch=$${mutant##*:}; \
	  base=$(MODEL_BUILD)/mutants/$$name-$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  if ! grep -q "^  $$switch: false;" $$base.m; then echo "mutant $$switch: switch not found"; exit 1; fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q "error(s) found" $$base.log; then \
	    echo "mutant $$switch: FAIL (not detected, exit $$status)"; exit 1; \
	  fi; \
	  echo "mutant $$switch: detected: $$(grep -m1 -E 'Assertion failed|Invariant|deadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	done
