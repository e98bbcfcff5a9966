# Sequential equivalence from reset of mutated RTL copies (tests/mutants/) with the frozen RTL

.PHONY: mutant-equiv mutant-equiv-changed mutant-equiv-rules

MUTANT_EQ_ROOT    = $(abspath $(or $(realpath build),build))/mutant_equiv
MUTANT_EQ_THREADS ?= 3
MUTANT_EQ_BUDGET  ?= 900
MUTANT_EQ_NAMES   ?= 6 16 20 90 98 103

MUTANT_EQ_CELL_LIBS  = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                           OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz, \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
MUTANT_EQ_MACRO_LIBS = $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
MUTANT_EQ_LIBS       = $(MUTANT_EQ_CELL_LIBS) $(MUTANT_EQ_MACRO_LIBS)

# Sources of the blocks
MUTANT_EQ_DECODER = rtl/bcr_dec_front.sv rtl/bcr_dec_delay.sv
MUTANT_EQ_FETCH   = rtl/bcr_pkg.sv rtl/bcr_lane_fetch.sv rtl/bcr_line_stepper.sv rtl/bcr_word_cache.sv rtl/bcr_resampler.sv
MUTANT_EQ_LANE    = $(MUTANT_EQ_FETCH) rtl/bcr_lane.sv rtl/bcr_edge_locator.sv rtl/bcr_width_quantizer.sv rtl/bcr_edge_writer.sv

# Jobs. A job is named after its patch, with a suffix for a second scope of the same mutant. A
# block job leaves the block's inputs free, which claims more than the engine needs. TOP and FILES
# give the design, KIND the clocks and resets, PARAMETERS the candidate's top parameters and SHARED
# those of both designs.
MUTANT_EQ_TOP_6             = bcr_engine
MUTANT_EQ_FILES_6           = $(RTL_FILES)
MUTANT_EQ_KIND_6            = top

MUTANT_EQ_TOP_6-fetch       = bcr_lane_fetch
MUTANT_EQ_FILES_6-fetch     = $(MUTANT_EQ_FETCH)
MUTANT_EQ_KIND_6-fetch      = block
MUTANT_EQ_PARAMETERS_6-fetch = MUTANT=1

MUTANT_EQ_TOP_16            = bcr_resampler
MUTANT_EQ_FILES_16          = rtl/bcr_resampler.sv
MUTANT_EQ_KIND_16           = block
MUTANT_EQ_PARAMETERS_16     = MUTANT=1

MUTANT_EQ_TOP_16-lane       = bcr_lane
MUTANT_EQ_FILES_16-lane     = $(MUTANT_EQ_LANE)
MUTANT_EQ_KIND_16-lane      = block
MUTANT_EQ_SHARED_16-lane    = LANE=1

MUTANT_EQ_TOP_16-engine     = bcr_engine
MUTANT_EQ_FILES_16-engine   = $(RTL_FILES)
MUTANT_EQ_KIND_16-engine    = top

# The Code 39 decoder of direction 0 behind its clock gate, connected as in the engine
MUTANT_EQ_TOP_20            = bcr_code39_slot
MUTANT_EQ_FILES_20          = tests/mutants/blocks/bcr_code39_slot.sv rtl/bcr_clock_gate.sv \
                              $(MUTANT_EQ_DECODER) rtl/bcr_dec_code39.sv
MUTANT_EQ_KIND_20           = slot

MUTANT_EQ_TOP_20-engine     = bcr_engine
MUTANT_EQ_FILES_20-engine   = $(RTL_FILES)
MUTANT_EQ_KIND_20-engine    = top

MUTANT_EQ_TOP_90            = bcr_dec_code39
MUTANT_EQ_FILES_90          = $(MUTANT_EQ_DECODER) rtl/bcr_dec_code39.sv
MUTANT_EQ_KIND_90           = block
MUTANT_EQ_PARAMETERS_90     = MUTANT=1

MUTANT_EQ_TOP_90-engine     = bcr_engine
MUTANT_EQ_FILES_90-engine   = $(RTL_FILES)
MUTANT_EQ_KIND_90-engine    = top

# Scopes with a port rule: the block inside a wrapper from tests/mutants/blocks/ that drives its inputs
# or reads its outputs as the engine does. RULE=0 drops the rule, which must give a difference, and
# GAP=1 adds the tile gap of the edge store to the Code 39 stream.
MUTANT_EQ_TOP_6-granted          = bcr_fetch_granted
MUTANT_EQ_FILES_6-granted        = $(MUTANT_EQ_FETCH) tests/mutants/blocks/bcr_fetch_granted.sv
MUTANT_EQ_KIND_6-granted         = block
MUTANT_EQ_PARAMETERS_6-granted   = MUTANT=1

MUTANT_EQ_TOP_6-granted-free        = $(MUTANT_EQ_TOP_6-granted)
MUTANT_EQ_FILES_6-granted-free      = $(MUTANT_EQ_FILES_6-granted)
MUTANT_EQ_KIND_6-granted-free       = block
MUTANT_EQ_SHARED_6-granted-free     = RULE=0
MUTANT_EQ_PARAMETERS_6-granted-free = MUTANT=1

MUTANT_EQ_TOP_90-beat            = bcr_code39_beat
MUTANT_EQ_FILES_90-beat          = $(MUTANT_EQ_DECODER) rtl/bcr_dec_code39.sv tests/mutants/blocks/bcr_code39_beat.sv
MUTANT_EQ_KIND_90-beat           = block
MUTANT_EQ_PARAMETERS_90-beat     = MUTANT=1

MUTANT_EQ_TOP_90-beat-gap        = $(MUTANT_EQ_TOP_90-beat)
MUTANT_EQ_FILES_90-beat-gap      = $(MUTANT_EQ_FILES_90-beat)
MUTANT_EQ_KIND_90-beat-gap       = block
MUTANT_EQ_SHARED_90-beat-gap     = GAP=1
MUTANT_EQ_PARAMETERS_90-beat-gap = MUTANT=1

MUTANT_EQ_TOP_90-beat-free          = $(MUTANT_EQ_TOP_90-beat)
MUTANT_EQ_FILES_90-beat-free        = $(MUTANT_EQ_FILES_90-beat)
MUTANT_EQ_KIND_90-beat-free         = block
MUTANT_EQ_SHARED_90-beat-free       = RULE=0
MUTANT_EQ_PARAMETERS_90-beat-free   = MUTANT=1

MUTANT_EQ_TOP_98            = bcr_dec_code128
MUTANT_EQ_FILES_98          = $(MUTANT_EQ_DECODER) rtl/bcr_dec_code128.sv
MUTANT_EQ_KIND_98           = block

MUTANT_EQ_TOP_103           = bcr_dec_i2of5
MUTANT_EQ_FILES_103         = $(MUTANT_EQ_DECODER) rtl/bcr_dec_i2of5.sv
MUTANT_EQ_KIND_103          = block
MUTANT_EQ_PARAMETERS_103    = MUTANT=1

MUTANT_EQ_TOP_103-engine    = bcr_engine
MUTANT_EQ_FILES_103-engine  = $(RTL_FILES)
MUTANT_EQ_KIND_103-engine   = top

MUTANT_EQ_TOP_changed       = bcr_dec_code128
MUTANT_EQ_FILES_changed     = $(MUTANT_EQ_DECODER) rtl/bcr_dec_code128.sv
MUTANT_EQ_KIND_changed      = block

# Clocks, resets and held inputs of each kind
MUTANT_EQ_JOB_block = "clock: [clk]" "reset: {rst: 1}" "reset_cycles: 2"
MUTANT_EQ_JOB_slot  = "clock: [clk]" "clock_gates: as_enables" "constants: {scan_en: 0}" "reset: {rst: 1}" \
                      "reset_cycles: 2"
MUTANT_EQ_JOB_top   = "clock: [clk, hclk]" "control_rule: off" "clock_gates: as_enables" \
                      "constants: {scan_en: 0, scan_mode: 0}" "reset: {rst_n: 0, hresetn: 0}" "reset_cycles: 4"

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with the inputs one folder below.
mutant_eq_dir   = $(MUTANT_EQ_ROOT)/$(1)
mutant_eq_patch = $(firstword $(subst -, ,$(1)))
mutant_eq_list  = $(if $(strip $(1)),$(subst $(space),$(comma),$(strip $(1))),none)
comma := ,
space := $(subst ,, )

mutant_eq_prepare = \
	rm -rf $(call mutant_eq_dir,$(1)) && mkdir -p $(call mutant_eq_dir,$(1))/in && \
	scripts/mutant_rtl.sh $(call mutant_eq_patch,$(1)) $(call mutant_eq_dir,$(1))/in/mutant && \
	$(GATESYN) ref --top $(MUTANT_EQ_TOP_$(1)) $(addprefix -G ,$(MUTANT_EQ_SHARED_$(1))) \
	    $(foreach lib,$(MUTANT_EQ_LIBS),--lib $(lib)) \
	    --findings $(call mutant_eq_dir,$(1))/in/findings.txt -o $(call mutant_eq_dir,$(1))/in/reference.v \
	    $(MUTANT_EQ_FILES_$(1)) > $(call mutant_eq_dir,$(1))/reference.log 2>&1 && \
	$(GATESYN) tools/mutant_synth.tcl $(MUTANT_EQ_TOP_$(1)) $(call mutant_eq_dir,$(1))/in/mutant.v \
	    $(call mutant_eq_dir,$(1))/in/stages $(MUTANT_EQ_THREADS) \
	    $(call mutant_eq_list,$(MUTANT_EQ_SHARED_$(1)) $(MUTANT_EQ_PARAMETERS_$(1))) \
	    $(addprefix $(call mutant_eq_dir,$(1))/in/mutant/,$(MUTANT_EQ_FILES_$(1))) \
	    > $(call mutant_eq_dir,$(1))/synth.log 2>&1 && \
	sed -e 's/@TOP@/$(MUTANT_EQ_TOP_$(1))/' -e 's/@THREADS@/$(MUTANT_EQ_THREADS)/' \
	    -e 's/@BUDGET@/$(MUTANT_EQ_BUDGET)/' \
	    -e 's\#@LIBS@\#$(subst $(space),$(comma)$(space),$(strip $(MUTANT_EQ_LIBS)))\#' tools/mutant_equiv.yaml \
	    > $(call mutant_eq_dir,$(1))/job.yaml && \
	printf '%s\n' $(MUTANT_EQ_JOB_$(MUTANT_EQ_KIND_$(1))) >> $(call mutant_eq_dir,$(1))/job.yaml

# Only exit 0 passes: 1 is a difference, and 2 is no answer within the budget, which proves nothing.
# The verdict line is kept beside the job as verdict.txt.
mutant-equiv-%:
	$(call mutant_eq_prepare,$*)
	cd $(call mutant_eq_dir,$*) && { /usr/bin/time -f 'wall %e s' -o wall.txt $(EQCHECK) --config job.yaml; \
	    status=$$?; grep 'Verdict:' eqcheck.log | sed 's/^.*\[eqcheck\] //' > verdict.txt; cat wall.txt verdict.txt; exit $$status; }

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_EQ_NAMES))

# A scope without its port rule must end in a difference (exit 1), or the rule proves nothing.
mutant-equiv-fails-%:
	$(call mutant_eq_prepare,$*)
	cd $(call mutant_eq_dir,$*) && { /usr/bin/time -f 'wall %e s' -o wall.txt $(EQCHECK) --config job.yaml; \
	    status=$$?; grep 'Verdict:' eqcheck.log | sed 's/^.*\[eqcheck\] //' > verdict.txt; cat wall.txt verdict.txt; \
	    test $$status -eq 1 && grep -q 'NOT-EQUIVALENT' verdict.txt; }

# The scopes with port rules, each with its control
mutant-equiv-rules: mutant-equiv-6-granted mutant-equiv-fails-6-granted-free \
                    mutant-equiv-90-beat mutant-equiv-90-beat-gap mutant-equiv-fails-90-beat-free

# The same flow must report a difference (exit 1) for a patch whose change reaches the outputs: Code 128
# candidates that name the symbology of UPC-A.
mutant-equiv-changed:
	$(call mutant_eq_prepare,changed)
	status=0; cd $(call mutant_eq_dir,changed) && $(EQCHECK) --config job.yaml || status=$$?; test $$status -eq 1
	grep -q 'NOT-EQUIVALENT' $(call mutant_eq_dir,changed)/eqcheck.log
