# Checks of a final layout: utilization, SLVT share, M1 use and pin layers, and the clock insertion
# delay and skew and the SRAM clocks at both corners

.PHONY: check-layout check-layout-bad

REVISION   ?= base
LAYOUT_DIR ?= $(ORFS_WORK)/results/asap7/bcr_engine/$(REVISION)
LAYOUT_SDC ?= constraints/bcr_engine_func.sdc
CHECKS_DIR  = build/checks/$(REVISION)
OPENROAD_CHECK = openroad -exit -no_splash -threads 1

# Utilization targets in percent, by revision
UTILIZATION_base   = 50
UTILIZATION_narrow = 56
LAYOUT_UTILIZATION ?= $(UTILIZATION_$(REVISION))

# Every session runs, even after a miss. Old reports are removed first, so that one left over from an
# earlier run is never shown for a session that failed to write its own.
check-layout:
	@test -n "$(LAYOUT_UTILIZATION)" || { echo "no utilization target for revision $(REVISION)"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/layout.txt $(CHECKS_DIR)/clocks_slow.txt $(CHECKS_DIR)/clocks_fast.txt
	@status=0; \
	LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def LAYOUT_UTILIZATION=$(LAYOUT_UTILIZATION) LAYOUT_REPORT=$(CHECKS_DIR)/layout.txt \
	    $(OPENROAD_CHECK) scripts/check_layout.tcl > $(CHECKS_DIR)/layout.log 2>&1 || status=1; \
	for corner in slow fast; do \
	    LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def LAYOUT_SPEF=$(LAYOUT_DIR)/6_final.spef LAYOUT_SDC=$(LAYOUT_SDC) \
	    LAYOUT_CORNER=$$corner LAYOUT_REPORT=$(CHECKS_DIR)/clocks_$$corner.txt \
	        $(OPENROAD_CHECK) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 || status=1; \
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
	test $$failed -eq 0
