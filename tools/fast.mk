# Grade fast (release 1.3): synthesis of the patched copy at 0.909 ns with the frozen synthesis script

ifeq ($(REVISION),fast)
$(SYNTH_NETLIST): eco/rtl.patch $(RTL_FILES) tools/synth.tcl constraints/bcr_engine_fast_func.sdc | $(ECO_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	printf '%s\n' $(ECO_RTL) > $(SYNTH_DIR)/files.txt
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR)/files.txt \
	    constraints/bcr_engine_fast_func.sdc $@ $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages $(FLOW_THREADS) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
endif
