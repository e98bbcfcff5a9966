# The testbench at the fast grade's clock, built and run as sign-off does

FAST_DESIGN         ?= fast/design.json
FAST_BENCH_DIR      ?= build/fast/bench
FAST_BENCH_VERILATE ?= poppy verilate
FAST_BENCH_THREADS  ?= 4
FAST_BENCH_PERIODS  ?= $(shell python3 -c 'import json; print(json.load(open("$(FAST_DESIGN)"))["clocks"][0]["period_ns"])') 1.0

.PHONY: fast-bench

# The sign-off adds +period_ns last, so the runs here do the same. Each period gets its own folder of
# logs and a summary line per run; the target fails if any run's last line is not BENCH PASS, and also
# when there is no run to judge.
fast-bench:
	rm -rf $(FAST_BENCH_DIR)/obj $(FAST_BENCH_DIR)/summary.txt $(addprefix $(FAST_BENCH_DIR)/,$(FAST_BENCH_PERIODS))
	mkdir -p $(FAST_BENCH_DIR)
	python3 -c 'import json; d = json.load(open("$(FAST_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    > $(FAST_BENCH_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]))' \
	    > $(FAST_BENCH_DIR)/plusargs.txt
	$(FAST_BENCH_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module bcr_engine_tb --x-initial unique --x-assign unique -j $(FAST_BENCH_THREADS) \
	    --Mdir $(FAST_BENCH_DIR)/obj -o bench -f $(FAST_BENCH_DIR)/files.f > $(FAST_BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(FAST_BENCH_DIR)/build.log; exit 1; }
	@failed=0; total=0; \
	for period in $(FAST_BENCH_PERIODS); do \
	    mkdir -p $(FAST_BENCH_DIR)/$$period; \
	    while read -r plusargs; do \
	        name=$$(echo "$$plusargs" | sed 's/^+//; s/ +.*//'); \
	        log=$(FAST_BENCH_DIR)/$$period/$$name.log; \
	        start=$$(date +%s.%N); \
	        timeout 120 $(FAST_BENCH_DIR)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$$period > $$log 2>&1; \
	        status=$$?; \
	        seconds=$$(python3 -c "import time; print(f'{time.time() - $$start:.2f}')"); \
	        last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	        printf '%-6s %-18s exit %-3s %6s s  %s\n' $$period $$name $$status $$seconds "$$last" \
	            | tee -a $(FAST_BENCH_DIR)/summary.txt; \
	        total=$$((total + 1)); \
	        if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	    done < $(FAST_BENCH_DIR)/plusargs.txt; \
	done; \
	echo "fast-bench: $$failed of $$total runs failed at $(FAST_BENCH_PERIODS) ns"; \
	test $$total -gt 0 && test $$failed -eq 0
