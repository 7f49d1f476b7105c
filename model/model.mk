# Murphi models of the context protocol, run by rumur outside CI

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
MODEL_NAMES := fragments ctx_pipeline

# switches that turn a model back to the contract text as written; each run must fail
MODEL_MUTANTS := \
	fragments:POP_FIRST_AT_HEADER \
	fragments:FREE_CHAINS_AFTER_LIST \
	fragments:FREE_AFTER_APPEND \
	fragments:CLEAR_TABLE_AT_RESET \
	ctx_pipeline:SCAN_DROPS_PENDING_SET \
	ctx_pipeline:RESULT_AFTER_WRITEBACK

.PHONY: model model-mutants

# -O2 -mcx16 only: the generated verifier needs 128-bit compare-and-swap,
# and -march=native is not safe with this compiler
$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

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
