# Sequential equivalence of a mutated RTL copy against the frozen RTL, from reset, for mutants that no
# input sequence can tell apart. tests/mutants/NUMBER.patch makes the copy, which is synthesized as
# the design is and compared with the reference of the frozen RTL. Exit 0 of eqcheck is the
# only pass; 1 (a difference) and 2 (no answer) both fail the target.

MUTANT_EQ_DIR     = build/mutant_equiv
MUTANT_EQ_THREADS ?= 4
MUTANT_EQ_WALL    ?= 1800

# Survivors of the mutants check that no bench run catches
MUTANT_EQ_NUMBERS = 6 16 20

.PHONY: mutant-equiv $(foreach number,$(MUTANT_EQ_NUMBERS),mutant-equiv-$(number))

mutant-equiv: $(foreach number,$(MUTANT_EQ_NUMBERS),mutant-equiv-$(number))

# Reference of the frozen RTL, shared by every job
$(MUTANT_EQ_DIR)/golden/reference.v: $(RTL_FILES)
	mkdir -p $(dir $@)
	$(GATESYN) ref --top bcr_engine $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --findings $(dir $@)findings.txt -o $@ $(RTL_FILES)

$(foreach number,$(MUTANT_EQ_NUMBERS),mutant-equiv-$(number)): mutant-equiv-%: $(MUTANT_EQ_DIR)/golden/reference.v tests/mutants/%.patch
	rm -rf $(MUTANT_EQ_DIR)/$*
	mkdir -p $(MUTANT_EQ_DIR)/$*/in
	scripts/mutant_rtl.sh $* $(MUTANT_EQ_DIR)/$*/src
	printf '%s\n' $(subst rtl/,$(MUTANT_EQ_DIR)/$*/src/rtl/,$(RTL_FILES)) > $(MUTANT_EQ_DIR)/$*/src/files.txt
	mkdir -p $(MUTANT_EQ_DIR)/$*/in/stages $(MUTANT_EQ_DIR)/$*/src/reports
	$(GATESYN) tools/synth.tcl $(MUTANT_EQ_DIR)/$*/src/files.txt constraints/bcr_engine_func.sdc \
	    $(MUTANT_EQ_DIR)/$*/in/mutant.v $(MUTANT_EQ_DIR)/$*/src/reports $(MUTANT_EQ_DIR)/$*/in/stages \
	    $(MUTANT_EQ_THREADS) > $(MUTANT_EQ_DIR)/$*/src/synth.log 2>&1
	cp $(MUTANT_EQ_DIR)/golden/reference.v $(MUTANT_EQ_DIR)/golden/reference.v.boxes $(MUTANT_EQ_DIR)/$*/in/
	sed -e 's/@THREADS@/$(MUTANT_EQ_THREADS)/' -e 's/@WALL@/$(MUTANT_EQ_WALL)/' \
	    -e 's#@LIBS@#$(shell echo $(EQ_LIBS) | sed 's/ /, /g')#' tools/mutant_equiv.yaml \
	    > $(MUTANT_EQ_DIR)/$*/job.yaml
	cd $$(realpath $(MUTANT_EQ_DIR)/$*) && $(EQCHECK) --config job.yaml

# Control mutants. The reference is the RTL as it stands, and the candidate is the mutated copy
# synthesized with every register kept. A mutant inside one block is compared as that block; one that
# acts in a single instance is compared as the whole engine.

.PHONY: mutant-equiv mutant-equiv-changed

MUTANT_EQ_ROOT    = $(abspath $(or $(realpath build),build))/mutant_equiv
MUTANT_EQ_BUDGET  ?= 900
MUTANT_EQ_NAMES   ?= 98 103 90

MUTANT_EQ_CELL_LIBS  = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                           OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz, \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
MUTANT_EQ_MACRO_LIBS = $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
MUTANT_EQ_LIBS       = $(MUTANT_EQ_CELL_LIBS) $(MUTANT_EQ_MACRO_LIBS)

# Blocks and their sources
MUTANT_EQ_CODE128 = rtl/bcr_dec_front.sv rtl/bcr_dec_delay.sv rtl/bcr_dec_code128.sv

MUTANT_EQ_TOP_98       = bcr_dec_code128
MUTANT_EQ_FILES_98     = $(MUTANT_EQ_CODE128)
MUTANT_EQ_KIND_98      = block
MUTANT_EQ_TOP_changed   = bcr_dec_code128
MUTANT_EQ_FILES_changed = $(MUTANT_EQ_CODE128)
MUTANT_EQ_KIND_changed  = block
MUTANT_EQ_TOP_103      = bcr_engine
MUTANT_EQ_FILES_103    = $(RTL_FILES)
MUTANT_EQ_KIND_103     = top
MUTANT_EQ_TOP_90       = bcr_engine
MUTANT_EQ_FILES_90     = $(RTL_FILES)
MUTANT_EQ_KIND_90      = top

# Clocks, resets and held inputs of each kind
MUTANT_EQ_JOB_block = "clock: [clk]" "reset: {rst: 1}" "reset_cycles: 2"
MUTANT_EQ_JOB_top   = "clock: [clk, hclk]" "control_rule: off" "constants: {scan_en: 0, scan_mode: 0}" \
                      "reset: {rst_n: 0, hresetn: 0}" "reset_cycles: 4"

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with the inputs one folder below.
mutant_eq_dir = $(MUTANT_EQ_ROOT)/$(1)

mutant_eq_prepare = \
	rm -rf $(call mutant_eq_dir,$(1)) && mkdir -p $(call mutant_eq_dir,$(1))/in && \
	scripts/mutant_rtl.sh $(1) $(call mutant_eq_dir,$(1))/in/mutant && \
	$(GATESYN) ref --top $(MUTANT_EQ_TOP_$(1)) $(foreach lib,$(MUTANT_EQ_LIBS),--lib $(lib)) \
	    --findings $(call mutant_eq_dir,$(1))/in/findings.txt -o $(call mutant_eq_dir,$(1))/in/reference.v \
	    $(MUTANT_EQ_FILES_$(1)) > $(call mutant_eq_dir,$(1))/reference.log 2>&1 && \
	$(GATESYN) tools/mutant_synth.tcl $(MUTANT_EQ_TOP_$(1)) $(call mutant_eq_dir,$(1))/in/mutant.v \
	    $(call mutant_eq_dir,$(1))/in/stages $(MUTANT_EQ_THREADS) \
	    $(addprefix $(call mutant_eq_dir,$(1))/in/mutant/,$(MUTANT_EQ_FILES_$(1))) \
	    > $(call mutant_eq_dir,$(1))/synth.log 2>&1 && \
	printf '%s\n' \
	    "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/mutant.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: $(MUTANT_EQ_TOP_$(1))" "verilog_design2_top: $(MUTANT_EQ_TOP_$(1))" \
	    "liberty_files: [$(shell echo $(MUTANT_EQ_LIBS) | sed 's/ /, /g')]" \
	    "mode: reset" "unset_registers: chosen_after_reset" "golden_x: free" "coarse_cells: true" \
	    $(MUTANT_EQ_JOB_$(MUTANT_EQ_KIND_$(1))) "hints: ['in/stages/hints']" \
	    "budget_wall_s: $(MUTANT_EQ_BUDGET)" "threads: $(MUTANT_EQ_THREADS)" \
	    "report_json: report.json" "log_file: eqcheck.log" > $(call mutant_eq_dir,$(1))/job.yaml

# Only exit 0 passes: 1 is a difference, and 2 is no answer within the budget, which proves nothing.
mutant-equiv-%:
	$(call mutant_eq_prepare,$*)
	cd $(call mutant_eq_dir,$*) && $(EQCHECK) --config job.yaml

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_EQ_NAMES))

# The same flow must report a difference (exit 1) for a patch whose change reaches the outputs: Code 128
# candidates that name the symbology of UPC-A.
mutant-equiv-changed:
	$(call mutant_eq_prepare,changed)
	status=0; cd $(call mutant_eq_dir,changed) && $(EQCHECK) --config job.yaml || status=$$?; test $$status -eq 1
	grep -q 'NOT-EQUIVALENT' $(call mutant_eq_dir,changed)/eqcheck.log
