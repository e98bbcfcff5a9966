# Grade fast: synthesis of the RTL at 0.909 ns with the frozen synthesis script

ifeq ($(REVISION),fast)
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_DIR)/files.txt $(RTL_FILES) constraints/bcr_engine_fast_func.sdc
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR)/files.txt \
	    constraints/bcr_engine_fast_func.sdc $@ $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages $(FLOW_THREADS) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
endif
