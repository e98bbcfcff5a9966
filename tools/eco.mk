# Metal-only ECO on a released layout (the method of release 1.2, outside make signoff). The new
# function is the RTL of the tree, synthesized as usual; ECO_START names the released database.

ECO_DIR           = build/eco
ECO_RTL           = $(RTL_FILES)
ECO_SYNTH_NETLIST = $(SYNTH_NETLIST)

# The ECO layout of a revision, from its release 1.1 database: edit points, the edits written as a
# netlist and proved equal to the patched synthesis before any routing, then the edits again with
# their nets rerouted, written as the fill stage of a flow variant of its own, whose final report
# and GDS the stock flow makes.
ECO_REV_DIR     = $(ECO_DIR)/$(REVISION)
ECO_RESULTS     = $(ORFS_WORK)/results/asap7/bcr_engine/$(REVISION)_eco
ECO_POINTS      = $(ECO_REV_DIR)/points.tcl
ECO_EDITED      = $(ECO_REV_DIR)/edited.v
ECO_PROOF       = $(ECO_REV_DIR)/proof/report.json
ECO_FILL_ODB    = $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_DEF   = $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS   = $(ECO_RESULTS)/6_final.gds
ECO_ORFS_MAKE   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                  WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
                  REVISION=$(REVISION) FLOW_VARIANT=$(REVISION)_eco \
                  -o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/6_1_fill.sdc
ECO_START      ?= $(ORFS_RESULTS)/6_final.odb
ECO_ENV         = ECO_START=$(ECO_START) ECO_POINTS=$(ECO_POINTS) \
                  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

.PHONY: eco-points eco-edit eco-proof eco-layout
eco-points: $(ECO_POINTS)
eco-edit: $(ECO_EDITED)
eco-proof: $(ECO_PROOF)
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

$(ECO_POINTS): $(FINAL_DEF) scripts/eco_points.py
	mkdir -p $(dir $@)
	python3 scripts/eco_points.py $(ORFS_RESULTS)/6_final.v $(PLATFORM_DIR)/lib/NLDM $@ | tee $(ECO_REV_DIR)/points.log

$(ECO_EDITED): $(ECO_POINTS) flow/eco_edits.tcl flow/eco_netlist.tcl
	$(ECO_ENV) ECO_NETLIST=$@ ECO_EDITED=$(ECO_REV_DIR)/edited.odb ECO_TOUCHED=$(ECO_REV_DIR)/touched.txt \
	    $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) flow/eco_netlist.tcl 2>&1 | tee $(ECO_REV_DIR)/edit.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Register by register, with scan held off and the scan outputs taken off both sides. The job runs in
# the real folder, since the checker refuses paths through a link. $(1) is the netlist proved against the
# synthesized patched RTL, $(2) the job's folder.
define ECO_PROOF_JOB
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top bcr_engine $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(2)/in/reference.v $(ECO_RTL) > $(2)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\);/);/; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
	    $(ECO_SYNTH_NETLIST) > $(2)/in/synthesized.v
	perl -0pe 's/\n\s*scan_out,//; s/,\s*scan_out\)/)/; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
	    $(1) > $(2)/in/edited.v
	printf '%s\n' \
	    "input_paths:" "  - ['in/synthesized.v', 'in/reference.v.boxes']" "  - ['in/edited.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: bcr_engine" "verilog_design2_top: bcr_engine" \
	    "liberty_files: [$(shell echo $(EQ_LIBS) | sed 's/ /, /g')]" \
	    "registers: paired" "clock_gates: as_enables" "clock: [clk, hclk]" "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "budget_wall_s: 1200" "threads: $(FLOW_THREADS)" "report_json: report.json" "log_file: eqcheck.log" \
	    > $(2)/job.yaml
endef

$(ECO_PROOF): $(ECO_EDITED) $(ECO_SYNTH_NETLIST)
	$(call ECO_PROOF_JOB,$(ECO_EDITED),$(ECO_REV_DIR)/proof)
	cd $$(realpath $(ECO_REV_DIR)/proof) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	grep 'Verdict: EQUIVALENT' $(ECO_REV_DIR)/proof/run.log

# The control of the proof: the unedited release 1.1 netlist against the same patched RTL must be found
# different, with the FNC1 registers named, or the proof is not seen to fail on a bad input.
.PHONY: eco-proof-control
eco-proof-control: $(ECO_SYNTH_NETLIST)
	$(call ECO_PROOF_JOB,$(ORFS_RESULTS)/6_final.v,$(ECO_REV_DIR)/proof_control)
	cd $$(realpath $(ECO_REV_DIR)/proof_control) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo "exit $$?" >> run.log; }
	grep 'Verdict: NOT-EQUIVALENT' $(ECO_REV_DIR)/proof_control/run.log
	grep -o 'points that differ.*(.*): g_direction\[.\]\.u_dec_code128\.[a-z_]*' $(ECO_REV_DIR)/proof_control/run.log
	@echo "eco proof control: release 1.1's netlist is found different from the patched RTL, as it must be"

$(ECO_FILL_ODB): $(ECO_PROOF) flow/eco_route.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REV_DIR)/reports
	$(ECO_ENV) ECO_REPORTS=$(ECO_REV_DIR)/reports ECO_ROUTED=$@ \
	    $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) flow/eco_route.tcl 2>&1 | tee $(ECO_REV_DIR)/route.log; \
	    test $${PIPESTATUS[0]} -eq 0
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_FINAL_DEF): $(ECO_FILL_ODB) flow/final_prepare.tcl flow/final_report.tcl
	rm -f $(ORFS_WORK)/logs/asap7/bcr_engine/$(REVISION)_eco/6_report.log
	$(ECO_ORFS_MAKE) $@
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(ECO_ORFS_MAKE) $@

# Slack through the edit points, in the release 1.1 layout and in the ECO layout
ECO_TIMING = $(ECO_REV_DIR)/timing
.PHONY: eco-timing
eco-timing: $(ECO_FINAL_DEF) $(ECO_POINTS)
	mkdir -p $(ECO_TIMING)
	rm -f $(ECO_TIMING)/*.paths
	ECO_POINTS=$(ECO_POINTS) ECO_TIMING_REPORT=$(abspath $(ECO_TIMING))/release_1.1.txt \
	    $(ORFS_MAKE) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing > $(ECO_TIMING)/release_1.1.log 2>&1
	ECO_POINTS=$(ECO_POINTS) ECO_TIMING_REPORT=$(abspath $(ECO_TIMING))/release_1.2.txt \
	    $(ECO_ORFS_MAKE) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing > $(ECO_TIMING)/release_1.2.log 2>&1
	paste $(ECO_TIMING)/release_1.1.txt <(head -n 17 $(ECO_TIMING)/release_1.2.txt) | column -t | head -n 17
