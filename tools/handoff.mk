# Hand-off views of a revision, from its final layout

REVISION        ?= base
HANDOFF_SOURCE  ?= $(ORFS_RESULTS)
HANDOFF_DIR      = build/handoff/$(REVISION)
HANDOFF_THREADS ?= 2
HANDOFF_DEF      = $(HANDOFF_SOURCE)/$(notdir $(FINAL_DEF))
HANDOFF_GDS      = $(HANDOFF_SOURCE)/$(notdir $(FINAL_GDS))
HANDOFF_LAYPNR   = $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,bcr_engine.gds bcr_engine.v bcr_engine.spef bcr_engine.sdc \
                    bcr_engine.lef bcr_engine_slow.lib bcr_engine_fast.lib east_pins.txt)

.PHONY: handoff check-views check-views-bad

handoff: $(HANDOFF_VIEWS)

# The final step writes these beside the DEF, not always before it
$(addprefix $(HANDOFF_SOURCE)/6_final.,odb v spef sdc): | $(HANDOFF_DEF) ;

# Copies of the final layout
$(HANDOFF_DIR)/bcr_engine.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/bcr_engine.,v spef sdc): $(HANDOFF_DIR)/bcr_engine.%: $(HANDOFF_SOURCE)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# Abstract. The busy layers are closed but for 5 um along the edges, where the top reaches the pins,
# and M8 and M9 keep only their straps, so the top's power can run between them.
$(HANDOFF_DIR)/bcr_engine.lef: $(HANDOFF_SOURCE)/6_final.odb flow/handoff_abstract.tcl
	mkdir -p $(@D)/logs
	HANDOFF_ODB=$< HANDOFF_LEF=$@.new HANDOFF_LEF_OPTIONS="-edge_detail 5" \
	    $(HANDOFF_LAYPNR) flow/handoff_abstract.tcl 2>&1 | tee $(@D)/logs/lef.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

# The models are written without the ports' driving cells. OpenROAD's model writer counts a driving
# cell on the clock port into every arc, where the top adds its own clock driver, and the cell names
# the slow library, which the fast session does not load.
$(HANDOFF_DIR)/bcr_engine_model.sdc: $(HANDOFF_SOURCE)/6_final.sdc
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { dropping = 1 } !dropping { print } !/\\$$/ { dropping = 0 }' $< > $@

# A timing model for each corner, in a session of its own with the flow's Liberty of that corner.
# A warning of the timer, such as a constraint on an object that is not found, stops the step.
HANDOFF_LIBERTY_slow = SLOW_LIB_FILES
HANDOFF_LIBERTY_fast = FAST_LIB_FILES
handoff_liberty = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                      print-$(HANDOFF_LIBERTY_$(1)) | sed -n 's/^$(HANDOFF_LIBERTY_$(1)): //p')

$(HANDOFF_DIR)/bcr_engine_%.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef \
                                 $(HANDOFF_DIR)/bcr_engine_model.sdc flow/handoff_timing.tcl
	mkdir -p $(@D)/logs
	libraries="$(call handoff_liberty,$*)"; test -n "$$libraries"; \
	HANDOFF_CORNER=$* HANDOFF_LIBERTY="$$libraries" HANDOFF_ODB=$< HANDOFF_SPEF=$(word 2,$^) \
	    HANDOFF_SDC=$(word 3,$^) HANDOFF_MODEL=$@.new \
	    $(HANDOFF_LAYPNR) flow/handoff_timing.tcl 2>&1 | tee $(@D)/logs/timing_$*.log; test $${PIPESTATUS[0]} -eq 0
	! grep '^\[WARNING STA-' $(@D)/logs/timing_$*.log
	mv $@.new $@

$(HANDOFF_DIR)/east_pins.txt: $(HANDOFF_DEF) flow/handoff_pins.tcl
	mkdir -p $(@D)
	tclsh flow/handoff_pins.tcl $< $@.new
	mv $@.new $@

# Checks of the views. scan_out is held at 0 in function mode, where scan_mode is under case
# analysis, so it has no arcs.
HANDOFF_CHECK = $(PYTHON) scripts/check_views.py --supply-layer M9 --held-output 'scan_out[*]'

check-views: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) $(HANDOFF_DIR)

# The check must report exactly the listed misses on a hand-written bad set (exit 1, not a crash)
check-views-bad:
	mkdir -p build/handoff
	status=0; $(HANDOFF_CHECK) tests/cases/views_bad > build/handoff/views_bad.log || status=$$?; \
	    cat build/handoff/views_bad.log; test $$status -eq 1
	grep '^FAIL' build/handoff/views_bad.log | cut -d: -f1 | LC_ALL=C sort | diff tests/cases/views_bad/expected.txt -
