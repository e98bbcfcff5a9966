# Checks of a final layout: utilization, SLVT share, M1 use and pin layers, and the clock insertion
# delay and skew and the SRAM clocks at both corners

.PHONY: check-layout check-layout-bad

REVISION   ?= base
LAYOUT_DIR ?= $(ORFS_WORK)/results/asap7/bcr_engine/$(REVISION)
LAYOUT_SDC_fast = constraints/bcr_engine_fast_func.sdc
LAYOUT_SDC ?= $(or $(LAYOUT_SDC_$(REVISION)),constraints/bcr_engine_func.sdc)
CHECKS_DIR  = build/checks/$(REVISION)
OPENROAD_CHECK = openroad -exit -no_splash -threads 1

# Utilization targets in percent, by revision
UTILIZATION_base   = 50
UTILIZATION_narrow = 56
LAYOUT_UTILIZATION ?= $(UTILIZATION_$(REVISION))

# Grade fast has no target, only a ceiling. It keeps the narrow core with a netlist of its own, and
# past 60% the router's congestion grows.
UTILIZATION_LIMIT_fast = 60
LAYOUT_UTILIZATION_LIMIT ?= $(UTILIZATION_LIMIT_$(REVISION))

# Mean clk arrival at the port registers of grade fast, within 20 ps of release 1.2's narrow layout at
# each corner (design review DR-20)
CLOCK_REFERENCE_fast_slow = 289.3
CLOCK_REFERENCE_fast_fast = 168.2
CLOCK_WINDOW_fast         = 20
LAYOUT_CLOCK_REFERENCE_slow ?= $(CLOCK_REFERENCE_$(REVISION)_slow)
LAYOUT_CLOCK_REFERENCE_fast ?= $(CLOCK_REFERENCE_$(REVISION)_fast)
LAYOUT_CLOCK_WINDOW         ?= $(CLOCK_WINDOW_$(REVISION))

# Every session runs, even after a miss. Old reports are removed first, so that one left over from an
# earlier run is never shown for a session that failed to write its own.
check-layout:
	@test -n "$(LAYOUT_UTILIZATION)$(LAYOUT_UTILIZATION_LIMIT)" || { echo "no utilization target for revision $(REVISION)"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/layout.txt $(CHECKS_DIR)/clocks_slow.txt $(CHECKS_DIR)/clocks_fast.txt
	@status=0; \
	LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def LAYOUT_UTILIZATION=$(LAYOUT_UTILIZATION) \
	    LAYOUT_UTILIZATION_LIMIT=$(LAYOUT_UTILIZATION_LIMIT) LAYOUT_REPORT=$(CHECKS_DIR)/layout.txt \
	    $(OPENROAD_CHECK) scripts/check_layout.tcl > $(CHECKS_DIR)/layout.log 2>&1 || status=1; \
	for corner in slow:$(LAYOUT_CLOCK_REFERENCE_slow) fast:$(LAYOUT_CLOCK_REFERENCE_fast); do \
	    LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def LAYOUT_SPEF=$(LAYOUT_DIR)/6_final.spef LAYOUT_SDC=$(LAYOUT_SDC) \
	    LAYOUT_CORNER=$${corner%%:*} LAYOUT_CLOCK_REFERENCE=$${corner#*:} LAYOUT_CLOCK_WINDOW=$(LAYOUT_CLOCK_WINDOW) \
	    LAYOUT_REPORT=$(CHECKS_DIR)/clocks_$${corner%%:*}.txt \
	        $(OPENROAD_CHECK) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks_$${corner%%:*}.log 2>&1 || status=1; \
	done; \
	for name in layout clocks_slow clocks_fast; do \
	    cat $(CHECKS_DIR)/$$name.txt 2>/dev/null || { echo "$$name wrote no report; end of its log:"; tail -n 20 $(CHECKS_DIR)/$$name.log; }; \
	done; \
	exit $$status

# Bad inputs: each run must exit with 1, print the named miss and no more misses than given
LAYOUT_BAD = tests/cases/layout_bad
BAD_DIR    = build/checks/bad

define expect_miss
status=0; $(3) $(OPENROAD_CHECK) scripts/$(2).tcl > $(BAD_DIR)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq 1 ] && grep -q -F '$(4)' $(BAD_DIR)/$(1).log && grep -q -x -F '$(2): $(5) misses' $(BAD_DIR)/$(1).log; then \
    echo "$(1): fails as it should"; \
else \
    echo "$(1): exit $$status, not 1 with '$(4)' and $(5) misses"; tail -n 20 $(BAD_DIR)/$(1).log; failed=1; \
fi;
endef

BAD_CLOCKS = LAYOUT_DEF=$(LAYOUT_BAD)/clocks.def LAYOUT_SPEF=estimate LAYOUT_CORNER=slow
SRAM_LATE  = LAYOUT_DEF=$(LAYOUT_BAD)/clocks_sram_late.def LAYOUT_SPEF=estimate LAYOUT_CORNER=slow
SRAM_SLEW  = LAYOUT_DEF=$(LAYOUT_BAD)/clocks_sram_slew.def LAYOUT_SPEF=estimate LAYOUT_CORNER=slow

check-layout-bad:
	@mkdir -p $(BAD_DIR); failed=0; \
	$(call expect_miss,utilization,check_layout,LAYOUT_DEF=$(LAYOUT_BAD)/utilization.def LAYOUT_UTILIZATION=50,MISS utilization 30.00%,1) \
	$(call expect_miss,slvt,check_layout,LAYOUT_DEF=$(LAYOUT_BAD)/slvt.def LAYOUT_UTILIZATION=50,MISS SLVT on 38.46%,1) \
	$(call expect_miss,metal1,check_layout,LAYOUT_DEF=$(LAYOUT_BAD)/metal1.def LAYOUT_UTILIZATION=50,MISS net clk runs on M1,1) \
	$(call expect_miss,pin_access,check_layout,LAYOUT_DEF=$(LAYOUT_BAD)/pin_access.def LAYOUT_UTILIZATION=50,MISS net res_valid reaches M1,1) \
	$(call expect_miss,pin_layer,check_layout,LAYOUT_DEF=$(LAYOUT_BAD)/pin_layer.def LAYOUT_UTILIZATION=50,MISS port hsel has a pin on M2,1) \
	$(call expect_miss,clocks_ideal,check_clocks,$(BAD_CLOCKS) LAYOUT_SDC=$(LAYOUT_BAD)/clocks_ideal.sdc,MISS clk is not propagated,2) \
	$(call expect_miss,clocks_cut,check_clocks,$(BAD_CLOCKS) LAYOUT_SDC=$(LAYOUT_BAD)/clocks_cut.sdc,MISS hclk reaches no register,1) \
	$(call expect_miss,sram_late,check_clocks,$(SRAM_LATE) LAYOUT_SDC=$(LAYOUT_BAD)/clocks.sdc,MISS u_ram clock pin,1) \
	$(call expect_miss,sram_slew,check_clocks,$(SRAM_SLEW) LAYOUT_SDC=$(LAYOUT_BAD)/clocks.sdc,MISS u_ram clock transition,1) \
	$(call expect_miss,sram_cut,check_clocks,$(SRAM_LATE) LAYOUT_SDC=$(LAYOUT_BAD)/clocks_sram_cut.sdc,MISS u_ram has no clock arrival,1) \
	$(call expect_miss,utilization_limit,check_layout,LAYOUT_DEF=$(LAYOUT_BAD)/utilization.def LAYOUT_UTILIZATION_LIMIT=25,above the limit of 25%,1) \
	$(call expect_miss,clock_reference,check_clocks,$(BAD_CLOCKS) LAYOUT_SDC=$(LAYOUT_BAD)/clocks.sdc LAYOUT_CLOCK_REFERENCE=289.3 LAYOUT_CLOCK_WINDOW=20,MISS clk port register mean,1) \
	test $$failed -eq 0

# Grade fast against release 1.2's narrow layout: the pins and outline of the final DEFs, the supply
# pins of the abstracts, and the east pin file of the neighbouring block (design review DR-16, DR-18).
# Every comparison runs, even after a miss.
FAST_PINS_OLD_DEF  ?= $(ORFS_WORK)/results/asap7/bcr_engine/narrow_eco/6_final.def
FAST_PINS_NEW_DEF  ?= $(ORFS_WORK)/results/asap7/bcr_engine/fast/6_final.def
FAST_PINS_OLD_LEF  ?= build/handoff/narrow/1.2/bcr_engine_narrow_1.2.lef
FAST_PINS_NEW_LEF  ?= build/handoff/fast/1.3/bcr_engine_fast_1.3.lef
FAST_PINS_OLD_EAST ?= build/handoff/narrow/1.2/bcr_engine_narrow_1.2_east_pins.txt
FAST_PINS_NEW_EAST ?= build/handoff/fast/1.3/bcr_engine_fast_1.3_east_pins.txt

.PHONY: compare-fast-pins compare-fast-pins-bad
compare-fast-pins:
	@status=0; \
	python3 scripts/compare_fast_pins.py $(FAST_PINS_OLD_DEF) $(FAST_PINS_NEW_DEF) || status=1; \
	python3 scripts/compare_fast_pins.py $(FAST_PINS_OLD_LEF) $(FAST_PINS_NEW_LEF) || status=1; \
	$(MAKE) --no-print-directory compare-east-pins EAST_PINS_OLD=$(FAST_PINS_OLD_EAST) EAST_PINS_NEW=$(FAST_PINS_NEW_EAST) \
	    || status=1; \
	exit $$status

# Its bad input: copies of a small narrow DEF and abstract with a signal pin, a ground pin and a power
# strap moved, which the comparison must refuse, naming each
FAST_PINS_CASE = tests/cases/fast_pins_bad
FAST_PINS_BAD  = build/pins_bad/fast

compare-fast-pins-bad:
	rm -rf $(FAST_PINS_BAD)
	mkdir -p $(FAST_PINS_BAD)
	sed -e 's/FIXED ( 9084 161418 )/FIXED ( 9132 161418 )/' -e 's/FIXED ( 221080 80730 )/FIXED ( 222080 80730 )/' \
	    $(FAST_PINS_CASE)/narrow.def > $(FAST_PINS_BAD)/fast.def
	test "$$(diff $(FAST_PINS_CASE)/narrow.def $(FAST_PINS_BAD)/fast.def | grep -c '^>')" -eq 2
	sed 's/RECT  201.88 1.071 203.48 160.389/RECT  201.98 1.071 203.58 160.389/' \
	    $(FAST_PINS_CASE)/narrow.lef > $(FAST_PINS_BAD)/fast.lef
	test "$$(diff $(FAST_PINS_CASE)/narrow.lef $(FAST_PINS_BAD)/fast.lef | grep -c '^>')" -eq 1
	printf '%s\n' '# bcr_engine narrow release 1.2' '# pin layer y' 'res_valid M4 12.012' 'res_ready M6 13.200' \
	    > $(FAST_PINS_BAD)/east.txt
	python3 scripts/compare_fast_pins.py $(FAST_PINS_CASE)/narrow.def $(FAST_PINS_CASE)/narrow.def
	python3 scripts/compare_fast_pins.py $(FAST_PINS_CASE)/narrow.lef $(FAST_PINS_CASE)/narrow.lef
	status=0; $(MAKE) --no-print-directory compare-fast-pins \
	    FAST_PINS_OLD_DEF=$(FAST_PINS_CASE)/narrow.def FAST_PINS_NEW_DEF=$(FAST_PINS_BAD)/fast.def \
	    FAST_PINS_OLD_LEF=$(FAST_PINS_CASE)/narrow.lef FAST_PINS_NEW_LEF=$(FAST_PINS_BAD)/fast.lef \
	    FAST_PINS_OLD_EAST=$(FAST_PINS_BAD)/east.txt FAST_PINS_NEW_EAST=$(FAST_PINS_BAD)/east.txt \
	    > $(FAST_PINS_BAD)/compare.log 2>&1 || status=$$?; cat $(FAST_PINS_BAD)/compare.log; test $$status -ne 0
	grep -q '^MISS tile_valid differs' $(FAST_PINS_BAD)/compare.log
	grep -q '^MISS VSS differs' $(FAST_PINS_BAD)/compare.log
	grep -q '^MISS supply pin VDD lacks' $(FAST_PINS_BAD)/compare.log
	grep -q '^MISS supply pin VDD has' $(FAST_PINS_BAD)/compare.log
	test "$$(grep -c '^MISS' $(FAST_PINS_BAD)/compare.log)" -eq 4
	status=0; python3 scripts/compare_fast_pins.py $(FAST_PINS_BAD)/missing.def $(FAST_PINS_CASE)/narrow.def \
	    > $(FAST_PINS_BAD)/missing.log 2>&1 || status=$$?; cat $(FAST_PINS_BAD)/missing.log; test $$status -eq 2
	grep -q '^MISS the comparison could not run' $(FAST_PINS_BAD)/missing.log
	@echo "compare-fast-pins-bad: the comparison refused each moved pin and the missing DEF"
