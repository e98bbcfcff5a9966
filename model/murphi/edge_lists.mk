# Edge-list ownership model: the clean run must pass and every fault run must fail with its own error.

EDGE_LISTS_MODEL := model/murphi/edge_lists.m
EDGE_LISTS_BUILD ?= build/model/edge_lists
RUMUR_THREADS ?= 2

EDGE_LISTS_FAULTS := \
	KEEP_COUNT:unwritten.record.decoded \
	EARLY_START:no.lane.writes.a.list.that.is.being.read \
	LOST_RELEASE:deadlock \
	EARLY_TAG:batch.out.of.order

.PHONY: model-edge-lists
model-edge-lists:
	mkdir -p $(EDGE_LISTS_BUILD)
	rumur --threads $(RUMUR_THREADS) --output $(EDGE_LISTS_BUILD)/edge_lists.c $(EDGE_LISTS_MODEL)
	cc -std=c11 -O2 -mcx16 -o $(EDGE_LISTS_BUILD)/edge_lists $(EDGE_LISTS_BUILD)/edge_lists.c -lpthread
	timeout 300 $(EDGE_LISTS_BUILD)/edge_lists > $(EDGE_LISTS_BUILD)/edge_lists.log 2>&1
	grep -q 'No error found' $(EDGE_LISTS_BUILD)/edge_lists.log
	grep -E '^\s+[0-9]+ states' $(EDGE_LISTS_BUILD)/edge_lists.log
	for fault in $(EDGE_LISTS_FAULTS); do \
	  name=$${fault%%:*}; \
	  expected=$${fault#*:}; \
	  sed "s/FAULT_$$name: false/FAULT_$$name: true/" $(EDGE_LISTS_MODEL) > $(EDGE_LISTS_BUILD)/fault_$$name.m || exit 1; \
	  grep -q "FAULT_$$name: true" $(EDGE_LISTS_BUILD)/fault_$$name.m || exit 1; \
	  rumur --threads $(RUMUR_THREADS) --output $(EDGE_LISTS_BUILD)/fault_$$name.c $(EDGE_LISTS_BUILD)/fault_$$name.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(EDGE_LISTS_BUILD)/fault_$$name $(EDGE_LISTS_BUILD)/fault_$$name.c -lpthread || exit 1; \
	  if timeout 300 $(EDGE_LISTS_BUILD)/fault_$$name > $(EDGE_LISTS_BUILD)/fault_$$name.log 2>&1; then \
	    echo "fault $$name was not found"; exit 1; \
	  fi; \
	  grep -A2 'error trace for' $(EDGE_LISTS_BUILD)/fault_$$name.log | grep -q "$$expected" || { echo "fault $$name gave another error"; exit 1; }; \
	  echo "fault $$name found"; \
	done
