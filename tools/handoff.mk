# Hand-off views of a revision, from its final layout

REVISION        ?= base
RELEASE         ?= 2.0
ifneq ($(words $(RELEASE)),1)
$(error RELEASE is one word, such as 1.0, not '$(RELEASE)')
endif
HANDOFF_DIR      = build/handoff/$(REVISION)/$(RELEASE)
HANDOFF_THREADS ?= 2

# A source folder given on the command line is read by its absolute path, which no rule of the flow
# names, so make takes the layout there as it is and never starts the flow for it
HANDOFF_SOURCE  ?= $(ORFS_RESULTS)
ifneq ($(filter command line environment,$(origin HANDOFF_SOURCE)),)
HANDOFF_FROM     = $(abspath $(HANDOFF_SOURCE))
else
HANDOFF_FROM     = $(HANDOFF_SOURCE)
endif
HANDOFF_DEF      = $(HANDOFF_FROM)/$(notdir $(FINAL_DEF))
HANDOFF_GDS      = $(HANDOFF_FROM)/$(notdir $(FINAL_GDS))
HANDOFF_LAYPNR   = $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_MODES    = func shift
HANDOFF_CORNERS  = slow fast

# Every view is named and tagged for its revision and release; the cell stays bcr_engine
HANDOFF_NAME = bcr_engine_$(REVISION)_$(RELEASE)
HANDOFF_TAG  = bcr_engine $(REVISION) release $(RELEASE)
HANDOFF_BASE = $(HANDOFF_DIR)/$(HANDOFF_NAME)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_BASE),.gds .v .spef .lef _east_pins.txt \
                    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_model.sdc \
                        $(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)))

.PHONY: handoff check-views check-views-bad check-views-period-bad

handoff: $(HANDOFF_VIEWS)

# The final step writes these beside the DEF, not always before it
$(addprefix $(HANDOFF_FROM)/6_final.,odb v spef): | $(HANDOFF_DEF) ;

# GDS with the tag as its library name
$(HANDOFF_BASE).gds: $(HANDOFF_GDS) flow/handoff_gds.tcl
	mkdir -p $(@D)
	tclsh flow/handoff_gds.tcl $< $@.new "$(HANDOFF_TAG)"
	mv $@.new $@

# Netlist and parasitics with the tag as a comment on top
$(HANDOFF_BASE).v: $(HANDOFF_FROM)/6_final.v
	mkdir -p $(@D)
	{ echo "// $(HANDOFF_TAG)"; cat $<; } > $@.new
	mv $@.new $@

$(HANDOFF_BASE).spef: $(HANDOFF_FROM)/6_final.spef
	mkdir -p $(@D)
	{ echo "// $(HANDOFF_TAG)"; cat $<; } > $@.new
	mv $@.new $@

# Abstract. The busy layers are closed but for 5 um along the edges, where the top reaches the pins,
# and M8 and M9 keep only their straps, so the top's power can run between them.
$(HANDOFF_BASE).lef: $(HANDOFF_FROM)/6_final.odb flow/handoff_abstract.tcl
	mkdir -p $(@D)/logs
	HANDOFF_ODB=$< HANDOFF_LEF=$@.raw HANDOFF_LEF_OPTIONS="-edge_detail 5" \
	    $(HANDOFF_LAYPNR) flow/handoff_abstract.tcl 2>&1 | tee $(@D)/logs/lef.log; test $${PIPESTATUS[0]} -eq 0
	{ echo "# $(HANDOFF_TAG)"; cat $@.raw; } > $@.new
	rm $@.raw
	mv $@.new $@

# Liberty lists of the flow, by corner
HANDOFF_LIBERTY_slow = SLOW_LIB_FILES
HANDOFF_LIBERTY_fast = FAST_LIB_FILES
handoff_liberty = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                      print-$(HANDOFF_LIBERTY_$(1)) | sed -n 's/^$(HANDOFF_LIBERTY_$(1)): //p')

# Constraints of each mode, written out against the routed tree with both corners loaded, as in the
# flow's final step. The SRAM views are read once for each corner, which STA-1140 reports and which
# is expected. Any other warning of the timer, such as an object that is not found, stops the step.
HANDOFF_CONSTRAINTS = constraints/bcr_engine$(if $(filter fast,$(REVISION)),_fast)

$(HANDOFF_BASE)_%.sdc: $(HANDOFF_CONSTRAINTS)_%.sdc $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef \
                       flow/handoff_sdc.tcl
	mkdir -p $(@D)/logs
	slow="$(call handoff_liberty,slow)"; fast="$(call handoff_liberty,fast)"; test -n "$$slow" -a -n "$$fast"; \
	HANDOFF_LIBERTY_SLOW="$$slow" HANDOFF_LIBERTY_FAST="$$fast" HANDOFF_ODB=$(word 2,$^) HANDOFF_SPEF=$(word 3,$^) \
	    HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@.raw \
	    $(HANDOFF_LAYPNR) flow/handoff_sdc.tcl 2>&1 | tee $(@D)/logs/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0
	! grep '^\[WARNING STA-' $(@D)/logs/sdc_$*.log | grep -v 'STA-1140'
	{ echo "# $(HANDOFF_TAG), $* mode"; cat $@.raw; } > $@.new
	rm $@.raw
	mv $@.new $@

# The models are written without the ports' driving cells. OpenROAD's model writer counts a driving
# cell on the clock port into every arc, where the top adds its own clock driver, and the cell names
# the slow library, which the fast session does not load.
$(HANDOFF_BASE)_%_model.sdc: $(HANDOFF_BASE)_%.sdc
	awk '/^[ \t]*set_driving_cell/ { dropping = 1 } !dropping { print } !/\\$$/ { dropping = 0 }' $< > $@.new
	mv $@.new $@

# A timing model for each mode and corner, in a session of its own with the flow's Liberty of that
# corner. The writer leaves out exceptions with -through or -to and says so (LPN-0006), which the
# log keeps. A warning of the timer stops the step. The tag goes into the library's comment.
define handoff_model
$(HANDOFF_BASE)_$(1)_$(2).lib: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_BASE).spef $(HANDOFF_BASE)_$(1)_model.sdc \
                               flow/handoff_timing.tcl
	mkdir -p $$(@D)/logs
	libraries="$$(call handoff_liberty,$(2))"; test -n "$$$$libraries"; \
	HANDOFF_LIBERTY="$$$$libraries" HANDOFF_LIBRARY_NAME=bcr_engine_$(1)_$(2) HANDOFF_ODB=$$< \
	    HANDOFF_SPEF=$$(word 2,$$^) HANDOFF_SDC=$$(word 3,$$^) HANDOFF_MODEL=$$@.raw \
	    $$(HANDOFF_LAYPNR) flow/handoff_timing.tcl 2>&1 | tee $$(@D)/logs/timing_$(1)_$(2).log; \
	    test $$$${PIPESTATUS[0]} -eq 0
	! grep '^\[WARNING STA-' $$(@D)/logs/timing_$(1)_$(2).log
	sed '0,/^  comment : .*;$$$$/s//  comment : "$$(HANDOFF_TAG), $(1) mode, $(2) corner";/' $$@.raw > $$@.new
	grep -q '^  comment : "$$(HANDOFF_TAG),' $$@.new
	rm $$@.raw
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

$(HANDOFF_BASE)_east_pins.txt: $(HANDOFF_DEF) flow/handoff_pins.tcl
	mkdir -p $(@D)
	tclsh flow/handoff_pins.tcl $< $@.new "$(HANDOFF_TAG)"
	mv $@.new $@

# Checks of the views. scan_out is held at 0 in function mode, where scan_mode is under case
# analysis, so it has no arcs there.
HANDOFF_CHECK = $(PYTHON) scripts/check_views.py --supply-layer M9 --clocks clk,hclk \
                    --mode func:scan_en=0,scan_mode=0 --mode shift:scan_en=1,scan_mode=1 \
                    --held-output 'func:scan_out[*]'

# Grade fast's views must carry its own function clock
HANDOFF_PERIODS_fast = --period func:clk=0.909 --period func:hclk=2.5 --period shift:clk=10 --period shift:hclk=10

check-views: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --revision $(REVISION) --release $(RELEASE) $(HANDOFF_PERIODS_$(REVISION)) $(HANDOFF_DIR)

# The check must report exactly the listed misses on a hand-written bad set (exit 1, not a crash)
check-views-bad:
	mkdir -p build/handoff
	status=0; $(HANDOFF_CHECK) --revision base --release 1.0 tests/cases/views_bad > build/handoff/views_bad.log \
	    || status=$$?; cat build/handoff/views_bad.log; test $$status -eq 1
	grep '^FAIL' build/handoff/views_bad.log | cut -d: -f1 | LC_ALL=C sort | diff tests/cases/views_bad/expected.txt -

# The period check must name a clock of the bad set at 1 ns where 0.909 ns is expected, and only it
check-views-period-bad:
	mkdir -p build/handoff
	status=0; $(HANDOFF_CHECK) --revision base --release 1.0 --period func:clk=0.909 --period func:hclk=2.5 \
	    tests/cases/views_bad > build/handoff/views_period_bad.log || status=$$?; test $$status -eq 1
	grep '^FAIL sdc-period' build/handoff/views_period_bad.log
	test "$$(grep -c '^FAIL sdc-period' build/handoff/views_period_bad.log)" -eq 1
	grep -q -F 'FAIL sdc-period sdc-func clk: 1.0000 ns, expected 0.9090 ns' build/handoff/views_period_bad.log
