# Layout settings of bcr_engine for OpenROAD-flow-scripts

export DESIGN_NAME     = bcr_engine
export DESIGN_NICKNAME = bcr_engine
export PLATFORM        = asap7

# Libraries and constraints; synthesis runs ahead of the flow at the slow corner
export CORNER         = WC
export ASAP7_USE_VT   = LVT SLVT
export SDC_FILE       = constraints/bcr_engine_func.sdc
export MODE_SDC_FILES = constraints/bcr_engine_shift.sdc constraints/bcr_engine_func.sdc

RAM_NAMES              = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Floorplan: a core of 5072 sites by 631 rows inside a 1.08 um margin, in a die of 1.6:1.
# The placed cells (13,440 um2) grown by 15% for the clock tree and repair, with the SRAMs
# (7,876 um2), fill half of it.
export DIE_AREA           = 0 0 276.048 172.530
export CORE_AREA          = 1.08 1.08 274.968 171.450
# The narrow revision keeps 50/56 of the width
export NARROW_SHARE       = 0.892857
export FOOTPRINT_TCL      = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Macros and their keep-outs
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = flow/tapcell.tcl

# Power grid
export PDN_TCL = flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Global placement, then scan stitching and the placement checks
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
