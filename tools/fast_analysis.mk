# Grade fast: release 1.2's narrow routed layout timed with the grade's constraints, no layout change

FAST_ANALYSIS_DIR     = build/fast/analysis
FAST_ANALYSIS_RESULTS = $(ORFS_WORK)/results/asap7/bcr_engine/narrow_eco
FAST_ANALYSIS_MODES   = func shift

# The stock flow's run target has no prerequisites, so no layout is rebuilt here, and a missing
# database stops the target instead.
FAST_ANALYSIS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                     WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
                     REVISION=narrow FLOW_VARIANT=narrow_eco

.PHONY: fast-analysis
fast-analysis:
	for file in 6_final.odb 6_final.spef; do \
	    test -s $(FAST_ANALYSIS_RESULTS)/$$file || { echo "fast-analysis: $(FAST_ANALYSIS_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(FAST_ANALYSIS_DIR)
	mkdir -p $(FAST_ANALYSIS_DIR)
	for mode in $(FAST_ANALYSIS_MODES); do \
	    ANALYSIS_MODE=$$mode ANALYSIS_SDC=$(abspath constraints/bcr_engine_fast_$$mode.sdc) \
	    ANALYSIS_DIR=$(abspath $(FAST_ANALYSIS_DIR)) \
	    $(FAST_ANALYSIS_MAKE) run RUN_SCRIPT=flow/fast_analysis.tcl RUN_LOG_NAME_STEM=fast_analysis_$$mode \
	        > $(FAST_ANALYSIS_DIR)/$$mode.log 2>&1 || { tail -n 20 $(FAST_ANALYSIS_DIR)/$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(FAST_ANALYSIS_MODES),$(FAST_ANALYSIS_DIR)/$(mode)_classes.txt)
