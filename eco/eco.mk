# Release 1.2: the FNC1 change as patches on a copy of the frozen tree. The copy holds the RTL, the
# testbench, its case sets and models, and the reference model, each with the patches of eco/ applied,
# and eco/design.json describes it for sign-off. The frozen tree itself is never touched.

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_STAMP    = $(ECO_SRC)/.patched
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_FROZEN   = $(RTL_FILES) tb/bcr_engine_tb.sv $(wildcard tb/models/*.sv tests/models/*.sv model/*.py) \
               $(shell find tests/cases -type f 2>/dev/null)

.PHONY: eco-src
eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/models tests/model $(ECO_SRC)/tests/
	set -e; for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@

# Code 128 decoder bench on FNC1 and the GS1 labels too long for a tile, on both releases' decoders
.PHONY: eco-unit
eco-unit: $(ECO_STAMP)
	bash tests/unit/fnc1/run.sh
