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

# Mean clk arrival at the port registers, within 20 ps of the figure that the SoC balances each slot
# to at each corner: the base slot's release 1.1 layout, and the narrow slot's release 1.2 layout for
# the narrow revision and grade fast alike (design review DR-20, DR-24)
CLOCK_REFERENCE_base_slow   = 300.2
CLOCK_REFERENCE_base_fast   = 174.4
CLOCK_REFERENCE_narrow_slow = 289.3
CLOCK_REFERENCE_narrow_fast = 168.2
CLOCK_REFERENCE_fast_slow   = 289.3
CLOCK_REFERENCE_fast_fast   = 168.2
LAYOUT_CLOCK_REFERENCE_slow ?= $(CLOCK_REFERENCE_$(REVISION)_slow)
LAYOUT_CLOCK_REFERENCE_fast ?= $(CLOCK_REFERENCE_$(REVISION)_fast)
LAYOUT_CLOCK_WINDOW         ?= 20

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

# Each product against release 1.2's layout of its slot: the pins and outline of the final DEF, the
# supply pins of the abstract, and for the narrow slot the east pin file of the neighbouring block
# (design review DR-21). The references in signoff/reference/ are written by scripts/release_reference.py
# from release 1.2's final DEFs and abstracts. Every comparison runs, even after a miss.
RELEASE_REFERENCE     = signoff/reference
REFERENCE_SLOT_base   = base
REFERENCE_SLOT_narrow = narrow
REFERENCE_SLOT_fast   = narrow

.PHONY: compare-release-pins compare-release-pins-bad compare-east-pins
compare-release-pins:
	@status=0; \
	for product in base narrow fast; do \
	    slot=$$(case $$product in base) echo base;; *) echo narrow;; esac); \
	    reference=$(RELEASE_REFERENCE)/bcr_engine_$${slot}_1.2; \
	    views=build/handoff/$$product/2.0/bcr_engine_$${product}_2.0; \
	    python3 scripts/compare_release_pins.py $$reference.def $(ORFS_WORK)/results/asap7/bcr_engine/$$product/6_final.def \
	        || status=1; \
	    python3 scripts/compare_release_pins.py $$reference.lef $$views.lef || status=1; \
	    if [ $$slot = narrow ]; then \
	        $(MAKE) --no-print-directory compare-east-pins EAST_PINS_OLD=$${reference}_east_pins.txt \
	            EAST_PINS_NEW=$${views}_east_pins.txt || status=1; \
	    fi; \
	done; \
	exit $$status

# The neighbour's pin file: the east pins in order, their layers and places, below the title line
EAST_PINS_OLD ?= $(RELEASE_REFERENCE)/bcr_engine_narrow_1.2_east_pins.txt
EAST_PINS_NEW ?= build/handoff/narrow/2.0/bcr_engine_narrow_2.0_east_pins.txt
compare-east-pins:
	test -s $(EAST_PINS_OLD) && test -s $(EAST_PINS_NEW)
	diff <(tail -n +2 $(EAST_PINS_OLD)) <(tail -n +2 $(EAST_PINS_NEW))
	@echo "east pins: $(EAST_PINS_NEW) keeps the order and places of $(EAST_PINS_OLD)"

# Bad inputs: copies of a small narrow DEF and abstract with a signal pin, a ground pin and a power
# strap moved, an east pin file with two pins exchanged, and a missing DEF. The comparison must refuse
# each, naming it.
RELEASE_PINS_CASE = tests/cases/release_pins_bad
RELEASE_PINS_BAD  = build/pins_bad/release

compare-release-pins-bad:
	rm -rf $(RELEASE_PINS_BAD)
	mkdir -p $(RELEASE_PINS_BAD)
	sed -e 's/FIXED ( 9084 161418 )/FIXED ( 9132 161418 )/' -e 's/FIXED ( 221080 80730 )/FIXED ( 222080 80730 )/' \
	    $(RELEASE_PINS_CASE)/narrow.def > $(RELEASE_PINS_BAD)/new.def
	test "$$(diff $(RELEASE_PINS_CASE)/narrow.def $(RELEASE_PINS_BAD)/new.def | grep -c '^>')" -eq 2
	sed 's/RECT  201.88 1.071 203.48 160.389/RECT  201.98 1.071 203.58 160.389/' \
	    $(RELEASE_PINS_CASE)/narrow.lef > $(RELEASE_PINS_BAD)/new.lef
	test "$$(diff $(RELEASE_PINS_CASE)/narrow.lef $(RELEASE_PINS_BAD)/new.lef | grep -c '^>')" -eq 1
	printf '%s\n' '# bcr_engine narrow release 1.2' '# pin layer y' 'res_valid M5 10.000' 'res_ready M5 12.000' \
	    > $(RELEASE_PINS_BAD)/east_old.txt
	printf '%s\n' '# bcr_engine narrow release 2.0' '# pin layer y' 'res_ready M5 10.000' 'res_valid M5 12.000' \
	    > $(RELEASE_PINS_BAD)/east_new.txt
	python3 scripts/compare_release_pins.py $(RELEASE_PINS_CASE)/narrow.def $(RELEASE_PINS_CASE)/narrow.def
	python3 scripts/compare_release_pins.py $(RELEASE_PINS_CASE)/narrow.lef $(RELEASE_PINS_CASE)/narrow.lef
	status=0; { python3 scripts/compare_release_pins.py $(RELEASE_PINS_CASE)/narrow.def $(RELEASE_PINS_BAD)/new.def; \
	    python3 scripts/compare_release_pins.py $(RELEASE_PINS_CASE)/narrow.lef $(RELEASE_PINS_BAD)/new.lef; } \
	    > $(RELEASE_PINS_BAD)/compare.log 2>&1 || status=$$?; cat $(RELEASE_PINS_BAD)/compare.log; test $$status -ne 0
	grep -q '^MISS tile_valid differs' $(RELEASE_PINS_BAD)/compare.log
	grep -q '^MISS VSS differs' $(RELEASE_PINS_BAD)/compare.log
	grep -q '^MISS supply pin VDD lacks' $(RELEASE_PINS_BAD)/compare.log
	grep -q '^MISS supply pin VDD has' $(RELEASE_PINS_BAD)/compare.log
	test "$$(grep -c '^MISS' $(RELEASE_PINS_BAD)/compare.log)" -eq 4
	! $(MAKE) --no-print-directory compare-east-pins EAST_PINS_OLD=$(RELEASE_PINS_BAD)/east_old.txt \
	    EAST_PINS_NEW=$(RELEASE_PINS_BAD)/east_new.txt
	status=0; python3 scripts/compare_release_pins.py $(RELEASE_PINS_BAD)/missing.def $(RELEASE_PINS_CASE)/narrow.def \
	    > $(RELEASE_PINS_BAD)/missing.log 2>&1 || status=$$?; cat $(RELEASE_PINS_BAD)/missing.log; test $$status -eq 2
	grep -q '^MISS the comparison could not run' $(RELEASE_PINS_BAD)/missing.log
	@echo "compare-release-pins-bad: the comparison refused each moved pin, the exchanged east pins and the missing DEF"
