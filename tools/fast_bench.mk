# The testbench at the fast grade's clock, built and run as sign-off does

FAST_DESIGN         ?= fast/design.json
FAST_BENCH_DIR      ?= build/fast/bench
FAST_BENCH_VERILATE ?= poppy verilate
FAST_BENCH_THREADS  ?= 4
FAST_BENCH_PERIODS  ?= $(shell python3 -c 'import json; print(json.load(open("$(FAST_DESIGN)"))["clocks"][0]["period_ns"])') 1.0

# The locked bench at exactly 0.909 ns, a listed miss: at its 1 ps resolution the clock runs at 0.910 ns,
# while the bench places its stimulus by the nominal period, so the stimulus drifts onto the clock edge
# and races it. Every run there is expected to fail; the target fails if one passes, so that the listed
# miss is seen to change.
FAST_BENCH_MISS     ?= 0.909

.PHONY: fast-bench

# The sign-off adds +period_ns last, so the runs here do the same. Each period gets its own folder of
# logs and a summary line per run; the target fails if any run's last line is not BENCH PASS.
fast-bench:
	rm -rf $(FAST_BENCH_DIR)/obj $(FAST_BENCH_DIR)/summary.txt $(addprefix $(FAST_BENCH_DIR)/,$(FAST_BENCH_PERIODS) $(FAST_BENCH_MISS))
	mkdir -p $(FAST_BENCH_DIR)
	python3 -c 'import json; d = json.load(open("$(FAST_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    > $(FAST_BENCH_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]))' \
	    > $(FAST_BENCH_DIR)/plusargs.txt
	$(FAST_BENCH_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module bcr_engine_tb --x-initial unique --x-assign unique -j $(FAST_BENCH_THREADS) \
	    --Mdir $(FAST_BENCH_DIR)/obj -o bench -f $(FAST_BENCH_DIR)/files.f > $(FAST_BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(FAST_BENCH_DIR)/build.log; exit 1; }
	@failed=0; missed=0; \
	for period in $(FAST_BENCH_PERIODS) $(FAST_BENCH_MISS); do \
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
	        if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	            if [ $$period = "$(FAST_BENCH_MISS)" ]; then missed=$$((missed + 1)); else failed=$$((failed + 1)); fi; \
	        fi; \
	    done < $(FAST_BENCH_DIR)/plusargs.txt; \
	done; \
	runs=$$(wc -l < $(FAST_BENCH_DIR)/plusargs.txt); \
	echo "fast-bench: $$failed runs failed at $(FAST_BENCH_PERIODS) ns"; \
	echo "fast-bench: listed miss, $$missed of $$runs runs fail at $(FAST_BENCH_MISS) ns"; \
	test $$failed -eq 0 && test $$missed -eq $$runs
