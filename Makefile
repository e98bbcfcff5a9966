# bcr_engine: synthesis, layout to the GDS, and the checks on it

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= rtl/bcr_pkg.sv $(filter-out rtl/bcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Revision of the layout: base, narrow with the east strip given to the neighbouring block, or fast,
# the narrow outline at 1.1 GHz from its own netlist (release 1.3)
REVISION ?= base
ifeq ($(filter base narrow fast,$(REVISION)),)
$(error REVISION is base, narrow or fast, not '$(REVISION)')
endif
SIGNOFF_CONFIG_base   = signoff/bcr_engine.toml
SIGNOFF_CONFIG_narrow = signoff/bcr_engine_narrow.toml
SIGNOFF_CONFIG_fast   = signoff/bcr_engine_fast.toml
SIGNOFF_CONFIG        = $(SIGNOFF_CONFIG_$(REVISION))

.PHONY: synth place cts route final-def gds layout check-floorplan check-floorplan-bad compare-pins compare-pins-bad scan-wire chain-order-probe \
        equivalence early picture clean

include tools/flow.mk
include tools/eco.mk
include tools/fast_analysis.mk
include tools/fast.mk
include tools/fast_bench.mk
include tools/handoff.mk
include tools/mutant_equiv.mk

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
	FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_CONFIG=flow/config.mk FLOORPLAN_REVISION=$(REVISION) \
	    openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

# The same check must report misses on a known bad floorplan (exit 1, not a crash)
check-floorplan-bad:
	status=0; FLOORPLAN_DEF=tests/cases/floorplan_bad/placed.def FLOORPLAN_CONFIG=tests/cases/floorplan_bad/config.mk \
	    FLOORPLAN_REVISION=base openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl || status=$$?; test $$status -eq 1

# Pins of the two revisions, on the final layouts unless PINS_STAGE names another result
# (3_3_place_gp for the placed ones). Each layout is built by its own call, such as
# make REVISION=narrow layout.
# PINS_VARIANT=_eco compares the two ECO layouts.
PINS_STAGE   ?= 6_final
PINS_VARIANT ?=
compare-pins:
	python3 scripts/compare_pins.py \
	    $(foreach revision,base narrow,$(ORFS_WORK)/results/asap7/bcr_engine/$(revision)$(PINS_VARIANT)/$(PINS_STAGE).def)

# The comparison must exit 1 on a narrow layout with a north pin one track off, two east pins
# swapped and a pin missing, and name each of them
PINS_BAD_LOG = build/pins_bad/compare.log
compare-pins-bad:
	mkdir -p $(dir $(PINS_BAD_LOG))
	status=0; python3 scripts/compare_pins.py tests/cases/pins_bad/base.def tests/cases/pins_bad/narrow.def \
	    > $(PINS_BAD_LOG) || status=$$?; cat $(PINS_BAD_LOG); test $$status -eq 1
	grep -q '^MISS tile_data\[5\] differs' $(PINS_BAD_LOG)
	grep -q '^MISS res_data\[62\] does not move' $(PINS_BAD_LOG)
	grep -q '^MISS res_data\[61\] does not move' $(PINS_BAD_LOG)
	grep -q '^MISS east order differs' $(PINS_BAD_LOG)
	grep -q '^MISS irq is missing' $(PINS_BAD_LOG)

# Routed wire of both final layouts by kind of net: scan chains, nets shared by a chain and the
# function, scan enable, clocks and the rest
scan-wire:
	python3 scripts/scan_wire.py $(foreach revision,base narrow,$(ORFS_WORK)/results/asap7/bcr_engine/$(revision)/6_final.def)

# Whether the narrow revision could stitch its chains in an order of its own: the frozen check on a
# copy of its final layout with the scan inputs of two flops exchanged must fail (sign-off exit 1)
CHAIN_PROBE = build/probe/chain_swap
chain-order-probe:
	mkdir -p $(CHAIN_PROBE)
	python3 scripts/chain_swap.py $(ORFS_WORK)/results/asap7/bcr_engine/narrow/6_final.def $(CHAIN_PROBE)/6_final.def
	sed 's|^def = .*|def = "$(CHAIN_PROBE)/6_final.def"|' $(SIGNOFF_CONFIG_narrow) > $(CHAIN_PROBE)/chain_swap.toml
	grep -q '^def = "$(CHAIN_PROBE)/6_final.def"' $(CHAIN_PROBE)/chain_swap.toml
	status=0; signoff run $(CHAIN_PROBE)/chain_swap.toml --only frozen -j 2 --out $(CHAIN_PROBE)/signoff || status=$$?; \
	    test $$status -eq 1

equivalence: equivalence-run

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

picture: build/picture/$(REVISION)/routed.png

build/picture/$(REVISION)/placed.png: $(PLACED_DEF)
	mkdir -p $(dir $@)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1 scripts/picture.tcl

build/picture/$(REVISION)/routed.png: $(FINAL_DEF) scripts/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1 scripts/picture.tcl

# The ECO around decoder 0 of a revision: its wired spare gates and their nets
ECO_PICTURE = build/picture/$(REVISION)_eco/decoder0.png
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DEF) scripts/eco_picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$@ PICTURE_DECODER=0 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -threads 1 scripts/eco_picture.tcl

clean:
	rm -rf build/synth build/orfs build/equivalence build/picture build/scan build/xprop build/pins_bad build/checks \
	    build/handoff build/tests build/mutant_equiv build/scan_leak \
	    build/eco build/fnc1_unit

# Test suite, model checks, and the simulator recipes of the scan and four-state benches
include tests/tests.mk
include tools/sim.mk
include scripts/checks.mk

# The README's layout pictures, reduced copies of the routed pictures of each revision (the narrow one
# with REVISION=narrow)
doc/images/layout.png: build/picture/base/routed.png
	mkdir -p $(dir $@)
	convert $< -resize 900x -colors 64 PNG8:$@

doc/images/eco_%_decoder0.png: build/picture/%_eco/decoder0.png
	mkdir -p $(dir $@)
	convert $< -resize 900x -colors 64 PNG8:$@

doc/images/layout_narrow.png: build/picture/narrow/routed.png
	mkdir -p $(dir $@)
	convert $< -resize 800x -colors 64 PNG8:$@

doc/images/layout_fast.png: build/picture/fast/routed.png
	mkdir -p $(dir $@)
	convert $< -resize 800x -colors 64 PNG8:$@

# Sign-off of release 2.0's three products from one tree: base and narrow from one netlist at 1.0 GHz,
# and grade fast from its own synthesis at 0.909 ns in the narrow outline. Then every own check on each
# final layout: scan shift through every chain, a four-state run from reset, utilization, SLVT share
# and clocks, the base against narrow pin comparison, the pins of each product against release 1.2,
# and the hand-off views with their check. Every step runs, and the last line counts the failures.
# SIGNOFF_RELEASE=1 (or make release-signoff) applies the release bars, under which no item may stay open.
SIGNOFF_RELEASE ?= 0
SIGNOFF_OPTIONS  = $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)
SIGNOFF_LAYOUTS  = base narrow fast
RESULTS_OF = $(ORFS_WORK)/results/asap7/bcr_engine/$(1)

.PHONY: signoff release-signoff
release-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=1

signoff:
	scripts/run_tests.sh \
	    base-layout       "$(MAKE) --no-print-directory REVISION=base layout" \
	    narrow-layout     "$(MAKE) --no-print-directory REVISION=narrow layout" \
	    fast-layout       "$(MAKE) --no-print-directory REVISION=fast layout" \
	    base-signoff      "signoff run $(SIGNOFF_CONFIG_base) $(SIGNOFF_OPTIONS)" \
	    $(foreach layout,$(SIGNOFF_LAYOUTS), \
	        $(layout)-scan-shift "$(MAKE) --no-print-directory scan-sim SCAN_DIR=build/scan/$(layout) \
	                              NETLIST=$(call RESULTS_OF,$(layout))/6_final.v") \
	    reset-x           "$(MAKE) --no-print-directory xprop-sim" \
	    $(foreach layout,$(SIGNOFF_LAYOUTS), \
	        $(layout)-reset-x "$(MAKE) --no-print-directory REVISION=$(layout) layout-reset-x \
	                           SCAN_DIR=build/scan/$(layout) XPROP_DIR=build/xprop/$(layout)") \
	    $(foreach layout,$(SIGNOFF_LAYOUTS), \
	        $(layout)-checks "$(MAKE) --no-print-directory REVISION=$(layout) check-layout \
	                          LAYOUT_DIR=$(call RESULTS_OF,$(layout)) CHECKS_DIR=build/checks/$(layout)") \
	    pins              "$(MAKE) --no-print-directory compare-pins" \
	    $(foreach layout,$(SIGNOFF_LAYOUTS), \
	        $(layout)-handoff "$(MAKE) --no-print-directory REVISION=$(layout) RELEASE=2.0 handoff check-views") \
	    release-pins      "$(MAKE) --no-print-directory compare-release-pins" \
	    fast-bench        "$(MAKE) --no-print-directory fast-bench" \
	    narrow-signoff    "signoff run $(SIGNOFF_CONFIG_narrow) $(SIGNOFF_OPTIONS)" \
	    fast-signoff      "signoff run $(SIGNOFF_CONFIG_fast) $(SIGNOFF_OPTIONS)"
