# A layout timed by class of endpoint. fast-analysis times a routed layout (FAST_ANALYSIS_SOURCE) with
# the grade's constraints, fast-classes the grade's own routed layout, and classes-placed the placed
# layout of REVISION with its own constraints.

FAST_ANALYSIS_DIR     = build/fast/analysis
FAST_ANALYSIS_SOURCE ?= narrow_eco
FAST_CLASSES_DIR      = build/fast/classes
FAST_ANALYSIS_MODES   = func shift

# The flow variant names the results folder, and its first word the revision and so the settings.
# The stock flow's run target has no prerequisites, so no layout is rebuilt here, and a missing
# database stops the target instead.
define fast_analysis_run
	for file in $(if $(3),3_place.odb,6_final.odb 6_final.spef); do \
	    test -s $(ORFS_WORK)/results/asap7/bcr_engine/$(2)/$$file || \
	        { echo "$@: $(ORFS_WORK)/results/asap7/bcr_engine/$(2)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(1)
	mkdir -p $(1)
	for mode in $(FAST_ANALYSIS_MODES); do \
	    ANALYSIS_MODE=$$mode ANALYSIS_SDC=$(abspath constraints/bcr_engine$(if $(4),$(4),_fast)_$$mode.sdc) \
	    ANALYSIS_DIR=$(abspath $(1)) ANALYSIS_STAGE=$(if $(3),placed,final) \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	        DESIGN_CONFIG=flow/config$(if $(filter fast,$(firstword $(subst _, ,$(2)))),_fast).mk \
	        WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	        REVISION=$(firstword $(subst _, ,$(2))) FLOW_VARIANT=$(2) \
	        run RUN_SCRIPT=flow/fast_analysis.tcl RUN_LOG_NAME_STEM=fast_analysis_$$mode \
	        > $(1)/$$mode.log 2>&1 || { tail -n 20 $(1)/$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(FAST_ANALYSIS_MODES),$(1)/$(mode)_classes.txt) $(1)/func_window.txt
endef

.PHONY: fast-analysis fast-classes classes-placed
fast-analysis:
	$(call fast_analysis_run,$(FAST_ANALYSIS_DIR),$(FAST_ANALYSIS_SOURCE))

fast-classes:
	$(call fast_analysis_run,$(FAST_CLASSES_DIR),fast)

classes-placed:
	$(call fast_analysis_run,build/classes/$(REVISION)/placed,$(REVISION),placed,$(if $(filter fast,$(REVISION)),_fast,))
