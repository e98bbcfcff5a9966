# Test targets: the suite that CI runs, the model checks, and the function group of sign-off

PYTHON        ?= python3
SIGNOFF_CI     = build/signoff/ci
CI_THREADS    ?= 8
CI_SIGNOFF_CORES ?= 6

.PHONY: test test-model test-units test-function test-fast-function model cases

# The suite: every step runs, failures are tallied, and the last line counts passes and failures.
# Three lanes run side by side on about 15 cores: sign-off's function group, the flow to placement
# with the checks on it, and the model, unit benches and bad cases.
test:
	scripts/run_tests.sh \
	    function       "$(MAKE) --no-print-directory test-function" \
	    -- \
	    place          "$(MAKE) --no-print-directory FLOW_THREADS=$(CI_THREADS) synth place" \
	    floorplan      "$(MAKE) --no-print-directory check-floorplan" \
	    equivalence    "$(MAKE) --no-print-directory FLOW_THREADS=$(CI_THREADS) equivalence" \
	    early          "$(MAKE) --no-print-directory early" \
	    scan-shift     "$(MAKE) --no-print-directory scan-sim" \
	    scan-shift-bad "$(MAKE) --no-print-directory scan-sim-bad" \
	    -- \
	    model-tests    "$(MAKE) --no-print-directory test-model" \
	    unit-benches   "$(MAKE) --no-print-directory test-units" \
	    floorplan-bad  "$(MAKE) --no-print-directory check-floorplan-bad" \
	    layout-bad     "$(MAKE) --no-print-directory check-layout-bad" \
	    pins-bad       "$(MAKE) --no-print-directory compare-pins-bad" \
	    release-pins-bad "$(MAKE) --no-print-directory compare-release-pins-bad" \
	    views-bad      "$(MAKE) --no-print-directory check-views-bad" \
	    views-period-bad "$(MAKE) --no-print-directory check-views-period-bad" \
	    scan-leak-bad  "$(MAKE) --no-print-directory scan-leak-bad" \
	    reset-x        "$(MAKE) --no-print-directory xprop-sim" \
	    reset-x-bad    "$(MAKE) --no-print-directory xprop-sim-bad" \
	    mutant-proofs  "$(MAKE) --no-print-directory mutant-proofs" \
	    fnc1-unit      "bash tests/unit/fnc1/run.sh" \
	    fast-function  "$(MAKE) --no-print-directory test-fast-function"

# Proofs that surviving mutants equal the real RTL at their units' ports, with their controls
.PHONY: mutant-proofs
mutant-proofs:
	sh tests/formal/run.sh

# Unit tests of the reference model
test-model:
	$(PYTHON) -m pytest -q tests/model

# Unit benches against the model; each also shows that it fails on a bad input
test-units:
	bash tests/unit/control/run.sh
	bash tests/unit/memory/run.sh
	bash tests/unit/edges/run.sh
	bash tests/unit/decode/run.sh
	bash tests/unit/sram_gate/run.sh
	bash tests/unit/gates_fetch/run.sh
	bash tests/unit/decode_checks/run.sh
	bash tests/unit/lane_checks/run.sh

# Sign-off's function group on the RTL: the lock, design.json, the bench, its coverage and its mutants.
# The verdict is PARTIAL (exit 0) when all of these pass or are pending, FAIL (exit 1) otherwise.
test-function:
	signoff run signoff/bcr_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) \
	    --out $(SIGNOFF_CI)

# Murphi models of the grant protocol, the lane pipeline and the edge-list ownership (outside CI)
model: model-memory model-edge-lists

# Test case sets, regenerated from the model with fixed seeds
cases:
	$(PYTHON) -m model.gen_cases

include model/murphi/memory.mk
include model/murphi/edge_lists.mk

# The bench must fail when scan_in reaches the function: an RTL copy with scan_in folded into the tile
# data, built as the sign-off bench is, fails the workload run
SCAN_LEAK_DIR  = build/scan_leak
SCAN_LEAK_JOBS ?= 4

.PHONY: scan-leak-bad
scan-leak-bad:
	rm -rf $(SCAN_LEAK_DIR)
	mkdir -p $(SCAN_LEAK_DIR)
	cp -r rtl $(SCAN_LEAK_DIR)/rtl
	patch --quiet -p1 -d $(SCAN_LEAK_DIR) < tests/scan/leak.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(SCAN_LEAK_JOBS) --Mdir $(SCAN_LEAK_DIR)/obj -o bench \
	    --top-module bcr_engine_tb -Itb/models $(subst rtl/,$(SCAN_LEAK_DIR)/rtl/,$(RTL_FILES)) \
	    $(wildcard tb/models/*.sv) $(wildcard tests/models/*.sv) tb/bcr_engine_tb.sv > $(SCAN_LEAK_DIR)/build.log 2>&1
	$(SCAN_LEAK_DIR)/obj/bench +test=workload +period_ns=1 > $(SCAN_LEAK_DIR)/run.log 2>&1 || true
	grep '^BENCH' $(SCAN_LEAK_DIR)/run.log | tail -n 4
	! grep -q '^BENCH PASS' $(SCAN_LEAK_DIR)/run.log
	grep -q '^BENCH FAIL' $(SCAN_LEAK_DIR)/run.log
	@echo "scan-leak-bad: the bench failed on the leak of scan_in"

# Grade fast: its design description and the bench at the grade's clock
test-fast-function:
	signoff run signoff/bcr_engine_fast.toml --only design,bench -j $(CI_SIGNOFF_CORES) --out $(SIGNOFF_CI)_fast
