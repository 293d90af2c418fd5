MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_FLAGS_cqe_messages := --deadlock-detection stuck
MODEL_FLAGS_cqe_order_pipeline := --deadlock-detection stuttering

# CHECK ONE MODEL
# $(1) run name, $(2) model, $(3) switches to set, $(4) pass or fail expected.
# An expected failure must be a counterexample found by the verifier, not a
# time-out or a build error. Fault runs use one thread so that the search is
# breadth first and the trace is the shortest one, the same on every run.
define model_check
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	@for switch in $(3); do \
	  grep -q "^  $$switch: false;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model $(1): switch $$switch not found in $(2).m" >&2; exit 1; }; \
	  sed -i "s/^  $$switch: false;/  $$switch: true;/" $(MODEL_BUILD)/$(1).m; \
	done
	@rumur --quiet --threads $(if $(filter fail,$(4)),1,$(MODEL_THREADS)) $(MODEL_FLAGS_$(2)) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, time limit of $(MODEL_TIME_LIMIT) s reached" >&2; exit 1; \
	fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS, $$states ($$seconds s wall)"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log" >&2; \
	    grep -m1 -A2 'error trace' $(MODEL_BUILD)/$(1).log >&2; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q 'error trace' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): counterexample found as expected: $$(grep -m1 -A2 'error trace' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $(1): FAIL, the fault was not caught, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	  fi; \
	fi
endef

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur > /dev/null 2>&1 \
	  || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null 2>&1 \
	  || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }

model: model-tools
	$(call model_check,messages,cqe_messages,,pass)
	$(call model_check,pipeline,cqe_order_pipeline,,pass)

# Every run here must end in a counterexample.
model-faults: model-tools
	$(call model_check,fault_abort_forgets_queued,cqe_messages,FAULT_ABORT_FORGETS_QUEUED,fail)
	$(call model_check,fault_no_release_bypass,cqe_order_pipeline,FAULT_NO_BYPASS_CHECK1 FAULT_NO_BYPASS_CHECK2,fail)
	$(call model_check,fault_no_bypass_check1,cqe_order_pipeline,FAULT_NO_BYPASS_CHECK1 WITHOUT_ABORTS,fail)
	$(call model_check,fault_no_bypass_check2,cqe_order_pipeline,FAULT_NO_BYPASS_CHECK2 WITHOUT_ABORTS,fail)
	$(call model_check,fault_credit_at_allocation,cqe_order_pipeline,FAULT_CREDIT_AT_ALLOCATION,fail)
	$(call model_check,fault_pipeline_abort_forgets_queued,cqe_order_pipeline,FAULT_ABORT_FORGETS_QUEUED,fail)
