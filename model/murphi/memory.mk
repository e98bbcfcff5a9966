# Lane memory models: bank grant and retry with the cache fills, and the lane fetch pipeline.
# The clean runs must pass and every fault run must fail with its own error.

MEMORY_MODELS := bank_grant lane_pipeline
MEMORY_BUILD ?= build/model/memory
RUMUR_THREADS ?= 2

MEMORY_FAULTS := \
	bank_grant:NO_BUSY:no.entry.overwritten.while.a.sample.needs.it \
	bank_grant:ANY_ADDRESS:read.arrives.at.a.slot.that.expects.it \
	bank_grant:DROP_REFUSED:deadlock \
	bank_grant:EARLY_LINE:requests.only.for.pending.slots \
	lane_pipeline:BUSY_OFF_BY_ONE:no.entry.overwritten.while.a.sample.needs.it \
	lane_pipeline:SAME_CYCLE_FILL:a.sample.reads.the.word.of.its.own.address \
	lane_pipeline:TWO_PUSHES:deadlock

.PHONY: model-memory
model-memory:
	mkdir -p $(MEMORY_BUILD)
	for model in $(MEMORY_MODELS); do \
	  rumur --threads $(RUMUR_THREADS) --output $(MEMORY_BUILD)/$$model.c model/murphi/$$model.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MEMORY_BUILD)/$$model $(MEMORY_BUILD)/$$model.c -lpthread || exit 1; \
	  timeout 300 $(MEMORY_BUILD)/$$model > $(MEMORY_BUILD)/$$model.log 2>&1 || { echo "$$model failed"; exit 1; }; \
	  grep -q 'No error found' $(MEMORY_BUILD)/$$model.log || exit 1; \
	  echo "$$model: $$(grep -E '^\s+[0-9]+ states' $(MEMORY_BUILD)/$$model.log)"; \
	done
	for fault in $(MEMORY_FAULTS); do \
	  model=$${fault%%:*}; \
	  rest=$${fault#*:}; \
	  name=$${rest%%:*}; \
	  expected=$${rest#*:}; \
	  sed "s/FAULT_$$name: false/FAULT_$$name: true/" model/murphi/$$model.m > $(MEMORY_BUILD)/fault_$$name.m || exit 1; \
	  grep -q "FAULT_$$name: true" $(MEMORY_BUILD)/fault_$$name.m || exit 1; \
	  rumur --threads $(RUMUR_THREADS) --output $(MEMORY_BUILD)/fault_$$name.c $(MEMORY_BUILD)/fault_$$name.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MEMORY_BUILD)/fault_$$name $(MEMORY_BUILD)/fault_$$name.c -lpthread || exit 1; \
	  if timeout 300 $(MEMORY_BUILD)/fault_$$name > $(MEMORY_BUILD)/fault_$$name.log 2>&1; then \
	    echo "fault $$name was not found"; exit 1; \
	  fi; \
	  grep -A2 'error trace for' $(MEMORY_BUILD)/fault_$$name.log | grep -q "$$expected" || { echo "fault $$name gave another error"; exit 1; }; \
	  echo "fault $$name found: $$expected"; \
	done
