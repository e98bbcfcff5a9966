# bcr_engine: synthesis, layout through global placement, and the checks on it

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= rtl/bcr_pkg.sv $(filter-out rtl/bcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth place check-floorplan check-floorplan-bad eqcheck early picture clean

include tools/flow.mk

synth: $(SYNTH_NETLIST)

place: $(PLACED_DEF)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_CONFIG=flow/config.mk openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

# The same check must report misses on a known bad floorplan (exit 1, not a crash)
check-floorplan-bad:
	status=0; FLOORPLAN_DEF=tests/cases/floorplan_bad/placed.def FLOORPLAN_CONFIG=tests/cases/floorplan_bad/config.mk \
	    openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl || status=$$?; test $$status -eq 1

eqcheck: eqcheck-run

early: $(PLACED_DEF)
	signoff run signoff/bcr_engine.toml --early $(PLACED_DEF)

picture: build/picture/placed.png

build/picture/placed.png: $(PLACED_DEF)
	mkdir -p $(dir $@)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1 scripts/picture.tcl

clean:
	rm -rf build/synth build/orfs build/eqcheck build/picture
