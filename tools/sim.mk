# Simulator runs outside sign-off: scan shift on a stitched netlist, unknowns after reset in the RTL

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
POPPY       ?= poppy
SIM_THREADS ?= 2
POPPY_SIM    = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad

# Scan shift. NETLIST is any stitched netlist of the flow, the placed one by default.
NETLIST        ?= $(or $(PLACED_NETLIST),build/orfs/results/asap7/bcr_engine/base/3_3_place_gp.v)
SCAN_DIR       ?= build/scan
SCAN_SEED      ?= 1
ASAP7_VERILOG   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS     = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
                      SEQ_RVT_TT_220101,$(ASAP7_VERILOG)/asap7sc7p5t_$(group).v) $(ASAP7_VERILOG)/empty.v \
                  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv \
                  tests/scan/scan_cells.v
SCAN_TRACE      = python3 tests/scan/scan_chains.py --models $(SCAN_MODELS) --seed $(SCAN_SEED)

# Trace the chains of netlist $(1) and shift through them in folder $(2), as one shell command; $(3)
# stands in for the simulator command. Only the bench's closing line passes, so a simulator that
# stops early with status 0 fails too.
scan_shift = echo "scan shift: $(1) in $(2)" && rm -rf $(2) && mkdir -p $(2) && \
    $(SCAN_TRACE) --out $(2) $(1) > $(2)/trace.log 2>&1; status=$$?; cat $(2)/trace.log; test $$status -eq 0 && \
    printf '%s\n' $(SCAN_MODELS) $(2)/scan_chain_pkg.sv $(2)/netlist.v tests/scan/scan_shift_tb.sv > $(2)/files.f && \
    { $(or $(3),$(POPPY_SIM)) -f $(2)/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps --seed $(SCAN_SEED) \
          > $(2)/sim.log 2>&1; status=$$?; grep '^scan shift' $(2)/sim.log; test $$status -eq 0; } && \
    grep -q '^scan shift passed' $(2)/sim.log

scan-sim:
	@$(call scan_shift,$(NETLIST),$(SCAN_DIR)/run)

# Each bad input must fail, and for its own reason: a flop whose scan enable is tied low and a clock
# gate whose test enable is tied low (both seen only by the shift), a flop skipped on its chain (seen
# by the trace), no netlist, a netlist without scan flops, no simulator, and a simulation cut off at
# half its length.
scan_fails = if ( $(call scan_shift,$(1),$(2),$(3)) ); then echo "scan-sim-bad: passed on $(1)"; exit 1; fi

scan-sim-bad:
	@$(SCAN_TRACE) --out $(SCAN_DIR)/bad_se --break se $(NETLIST) | tail -n 1
	@$(call scan_fails,$(SCAN_DIR)/bad_se/broken.v,$(SCAN_DIR)/bad_se/run)
	grep -E '^scan shift: chain 3, .* [1-9][0-9]* wrong' $(SCAN_DIR)/bad_se/run/sim.log
	test "$$(grep -cE '^scan shift: chain [0124567], .* 0 wrong' $(SCAN_DIR)/bad_se/run/sim.log)" -eq 7
	@$(SCAN_TRACE) --out $(SCAN_DIR)/bad_icg --break icg $(NETLIST) | tail -n 1
	@$(call scan_fails,$(SCAN_DIR)/bad_icg/broken.v,$(SCAN_DIR)/bad_icg/run)
	grep -E '^scan shift: chain 3, .* [1-9][0-9]* wrong' $(SCAN_DIR)/bad_icg/run/sim.log
	@$(SCAN_TRACE) --out $(SCAN_DIR)/bad_si --break si $(NETLIST) | tail -n 1
	@$(call scan_fails,$(SCAN_DIR)/bad_si/broken.v,$(SCAN_DIR)/bad_si/run)
	grep 'drives the scan input of both' $(SCAN_DIR)/bad_si/run/chains.txt
	@$(call scan_fails,$(SCAN_DIR)/missing.v,$(SCAN_DIR)/bad_missing)
	grep 'No such file' $(SCAN_DIR)/bad_missing/trace.log
	mkdir -p $(SCAN_DIR)/bad_empty
	printf '%s\n' 'module bcr_engine (clk);' '  input clk;' 'endmodule' > $(SCAN_DIR)/bad_empty/netlist.v
	@$(call scan_fails,$(SCAN_DIR)/bad_empty/netlist.v,$(SCAN_DIR)/bad_empty/run)
	grep 'no scan flops' $(SCAN_DIR)/bad_empty/run/trace.log
	@$(call scan_fails,$(NETLIST),$(SCAN_DIR)/bad_tool,$(SCAN_DIR)/no-simulator sim)
	grep 'No such file' $(SCAN_DIR)/bad_tool/sim.log
	@$(call scan_fails,$(NETLIST),$(SCAN_DIR)/bad_cut,$(POPPY_SIM) -timeout 50000000)
	! grep -q '^scan shift passed' $(SCAN_DIR)/bad_cut/sim.log
	@echo "scan-sim-bad: every bad input failed as expected"

# Unknowns after reset, in the four-state simulator's own start state with every register unknown
XPROP_DIR    = build/xprop
XPROP_RTL    = $(or $(RTL_FILES),rtl/bcr_pkg.sv $(filter-out rtl/bcr_pkg.sv,$(sort $(wildcard rtl/*.sv))))
XPROP_MODELS = tb/models/AO22x1_ASAP7_75t_L.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
               tb/models/fakeram7_64x256.sv tests/models/ICGx4_ASAP7_75t_L.sv

# Run the bench on RTL files $(1) in folder $(2), as one shell command
xprop_run = echo "xprop: $(2)" && rm -rf $(2) && mkdir -p $(2) && \
    printf '%s\n' $(1) $(XPROP_MODELS) tests/xprop/xprop_tb.sv > $(2)/files.f && \
    { $(POPPY_SIM) -f $(2)/files.f --top xprop_tb --seed 1 > $(2)/sim.log 2>&1; status=$$?; \
          grep '^xprop' $(2)/sim.log; test $$status -eq 0; } && \
    grep -q '^xprop passed' $(2)/sim.log

xprop-sim:
	@$(call xprop_run,$(XPROP_RTL),$(XPROP_DIR)/run)

# The register file without the reset of irq must fail on irq
XPROP_BAD_FILE = rtl/bcr_ahb_regs.sv

xprop-sim-bad:
	mkdir -p $(XPROP_DIR)/bad
	sed 's/^\( *\)irq <= 1'"'"'b0;$$/\1irq <= irq;/' $(XPROP_BAD_FILE) > $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE))
	test "$$(diff $(XPROP_BAD_FILE) $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE)) | grep -c '^>')" -eq 1
	@if ( $(call xprop_run,$(subst $(XPROP_BAD_FILE),$(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE)),$(XPROP_RTL)),$(XPROP_DIR)/bad/run) ); \
	    then echo "xprop-sim-bad: the register file without its irq reset passed"; exit 1; fi
	grep '^xprop: irq is x' $(XPROP_DIR)/bad/run/sim.log
	@echo "xprop-sim-bad: the missing reset was found"

# The same four-state run on a final netlist, with the scan bench's cell models. scan-sim for the same
# SCAN_DIR writes the netlist with its cells renamed onto those models, so it runs first. The bench's
# own ICG models are left out, since the cell models hold them too.
.PHONY: layout-reset-x
layout-reset-x:
	test -s $(SCAN_DIR)/run/netlist.v || { echo "layout-reset-x: run scan-sim for $(SCAN_DIR) first"; exit 1; }
	@$(MAKE) --no-print-directory xprop-sim XPROP_DIR=$(XPROP_DIR) XPROP_MODELS= \
	    XPROP_RTL='$(SCAN_MODELS) $(SCAN_DIR)/run/netlist.v' \
	    POPPY_SIM='$(POPPY_SIM) -nospecify --timescale 1ns/1ps'
