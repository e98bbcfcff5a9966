# Tool invocations of the build: synthesis, layout through OpenROAD-flow-scripts, equivalence

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
FLOW_THREADS ?= 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis. Grade fast synthesizes the same RTL at its own clock, by the rule in fast.mk.
SYNTH_DIR     = $(if $(filter fast,$(REVISION)),build/fast/synth,build/synth)
SYNTH_NETLIST = $(SYNTH_DIR)/bcr_engine.v

# The list is rewritten only when it changes, so that a new file reruns synthesis
$(SYNTH_DIR)/files.txt: FORCE | $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# The narrow revision takes the netlist as it stands, and never synthesizes on its own
ifeq ($(REVISION),narrow)
$(SYNTH_NETLIST):
	@echo "The narrow revision starts from the netlist of 'make synth', and $@ is missing"; exit 1
else ifneq ($(REVISION),fast)
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_DIR)/files.txt $(RTL_FILES) constraints/bcr_engine_func.sdc
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR)/files.txt \
	    constraints/bcr_engine_func.sdc $@ $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages $(FLOW_THREADS) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
endif

$(SYNTH_DIR):
	mkdir -p $@

# Layout. The stock flow starts from the netlist above, so its own synthesis step is skipped by
# handing it the two results of that step. The platform overwrites DONT_USE_CELLS, so it is given
# on the command line: the platform's bars, the clock gates, and the flops without a scan twin.
# Each revision is a flow variant of its own, with its results in a folder of its name.
ORFS_WORK    = build/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/bcr_engine/$(REVISION)
FLOW_CONFIG  = flow/config$(if $(filter fast,$(REVISION)),_fast).mk
FUNC_SDC     = constraints/bcr_engine$(if $(filter fast,$(REVISION)),_fast)_func.sdc
SHIFT_SDC    = constraints/bcr_engine$(if $(filter fast,$(REVISION)),_fast)_shift.sdc
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
               WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
               REVISION=$(REVISION) FLOW_VARIANT=$(REVISION) \
               DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*" \
               -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
PLACED_DEF   = $(ORFS_RESULTS)/3_3_place_gp.def
PLACED_NETLIST = $(ORFS_RESULTS)/3_3_place_gp.v
FLOW_SCRIPTS = $(addprefix flow/,floorplan.tcl pdn.tcl pins.tcl place_checks.tcl scan_stitch.tcl scan_swap.tcl spares.tcl \
                   tapcell.tcl config.mk) $(SHIFT_SDC) $(if $(filter fast,$(REVISION)),$(FLOW_CONFIG))

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cp $< $@

$(ORFS_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(ORFS_RESULTS)
	cp $< $@

# The narrow revision's scan chains follow the base revision's order
ifeq ($(REVISION),narrow)
BASE_SCAN_ORDER = $(ORFS_WORK)/results/asap7/bcr_engine/base/scan_order.txt
$(PLACED_DEF): $(BASE_SCAN_ORDER)
$(BASE_SCAN_ORDER):
	@echo "The narrow revision stitches its scan chains in the base's order: run 'make place' first"; exit 1
endif

$(PLACED_DEF): $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(FLOW_SCRIPTS)
	rm -f $(ORFS_RESULTS)/1_synth.odb
	$(ORFS_MAKE) $(ORFS_RESULTS)/3_3_place_gp.odb

# Later stages, a database each. The stock flow does not follow its hook scripts, so a stage whose
# scripts changed loses its first database, and the flow restarts there.
RESIZED_ODB = $(ORFS_RESULTS)/3_place.odb
CTS_ODB     = $(ORFS_RESULTS)/4_cts.odb
GRT_ODB     = $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_ODB  = $(ORFS_RESULTS)/5_route.odb
FINAL_DEF   = $(ORFS_RESULTS)/6_final.def
FINAL_GDS   = $(ORFS_RESULTS)/6_final.gds
FINAL_LOG   = $(ORFS_WORK)/logs/asap7/bcr_engine/$(REVISION)/6_report.log

$(RESIZED_ODB): $(PLACED_DEF) flow/scan_buffers.tcl
	rm -f $(ORFS_RESULTS)/3_4_place_resized.odb
	$(ORFS_MAKE) $@

FAST_HOOK    = $(if $(filter fast,$(REVISION)),flow/fast_$(1).tcl)

$(CTS_ODB): $(RESIZED_ODB) flow/cts_prepare.tcl flow/cts_repair.tcl flow/link_inputs.tcl flow/timing_report.tcl $(call FAST_HOOK,cts)
	rm -f $(ORFS_RESULTS)/4_1_cts.odb
	$(ORFS_MAKE) $@

$(GRT_ODB): $(CTS_ODB) flow/route_repair.tcl flow/link_inputs.tcl
	rm -f $@
	$(ORFS_MAKE) $@

$(ROUTED_ODB): $(GRT_ODB)
	$(ORFS_MAKE) $@

$(FINAL_DEF): $(ROUTED_ODB) flow/final_prepare.tcl flow/final_report.tcl
	rm -f $(FINAL_LOG)
	$(ORFS_MAKE) $@ $(ORFS_RESULTS)/6_final.sdc

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS_MAKE) $@

# Equivalence of the placed netlist with the RTL. Scan is held off, and the scan outputs are
# taken off both sides, since the RTL ties them low. The reference holds x where the RTL leaves
# a value free, and the inferred clock gates stand for the enables that they replace.
EQ_DIR = build/equivalence

equivalence-run: $(PLACED_DEF)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top bcr_engine $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
	perl -0pe 's/\n\s*scan_out,//; s/,\s*scan_out\)/)/; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
	    $(PLACED_NETLIST) > $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: bcr_engine" "verilog_design2_top: bcr_engine" \
	    "liberty_files: [$(shell echo $(EQ_LIBS) | sed 's/ /, /g')]" \
	    "mode: replace" "golden_x: dont_care" "clock_gates: as_enables" "coarse_cells: true" "clock: [clk, hclk]" \
	    "control_rule: off" "constants: {scan_en: 0}" "reset: {rst_n: 0, hresetn: 0}" "reset_cycles: 4" \
	    "hints: ['in/stages/hints']" \
	    "budget_wall_s: 1200" "threads: $(FLOW_THREADS)" "report_json: report.json" "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

EQ_MACRO_LIBS = $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(EQ_MACRO_LIBS)
