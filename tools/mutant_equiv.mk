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
	tests/mutants/mutant_rtl.sh $* $(MUTANT_EQ_DIR)/$*/src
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
