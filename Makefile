# bcr_engine: synthesis, layout to the GDS, and the checks on it

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= rtl/bcr_pkg.sv $(filter-out rtl/bcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth place cts route final-def gds layout check-floorplan check-floorplan-bad equivalence early picture clean

include tools/flow.mk
include tools/handoff.mk

synth: $(SYNTH_NETLIST)

place: $(PLACED_DEF)

# Clock tree, routing and the final layout, a database each
cts: $(CTS_ODB)

route: $(ROUTED_ODB)

final-def: $(FINAL_DEF)

gds: $(FINAL_GDS)

layout: $(FINAL_DEF) $(FINAL_GDS)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_CONFIG=flow/config.mk openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

# The same check must report misses on a known bad floorplan (exit 1, not a crash)
check-floorplan-bad:
	status=0; FLOORPLAN_DEF=tests/cases/floorplan_bad/placed.def FLOORPLAN_CONFIG=tests/cases/floorplan_bad/config.mk \
	    openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl || status=$$?; test $$status -eq 1

equivalence: equivalence-run

early: $(PLACED_DEF)
	signoff run signoff/bcr_engine.toml --early $(PLACED_DEF)

picture: build/picture/routed.png

build/picture/placed.png: $(PLACED_DEF)
	mkdir -p $(dir $@)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1 scripts/picture.tcl

build/picture/routed.png: $(FINAL_DEF) scripts/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1 scripts/picture.tcl

clean:
	rm -rf build/synth build/orfs build/equivalence build/picture build/scan build/xprop

# Test suite, model checks, and the simulator recipes of the scan and four-state benches
include tests/tests.mk
include tools/sim.mk
include scripts/checks.mk

# The README's layout picture, a reduced copy of the routed picture
doc/images/layout.png: build/picture/routed.png
	mkdir -p $(dir $@)
	convert $< -resize 900x -colors 64 PNG8:$@

# Sign-off of the base revision: the layout to GDS, the whole sign-off run, then the project's own
# checks on the routed netlist (scan shift through every chain) and on the RTL (no unknown control
# output after reset)
.PHONY: signoff
signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/bcr_engine.toml
	$(MAKE) --no-print-directory scan-sim NETLIST=$(basename $(FINAL_DEF)).v
	$(MAKE) --no-print-directory xprop-sim
