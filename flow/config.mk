# Layout settings of bcr_engine for OpenROAD-flow-scripts

export DESIGN_NAME     = bcr_engine
export DESIGN_NICKNAME = bcr_engine
export PLATFORM        = asap7

# Libraries and constraints; synthesis runs ahead of the flow at the slow corner
export CORNER         = WC
export ASAP7_USE_VT   = LVT SLVT
export FUNC_SDC_FILE  = constraints/bcr_engine_func.sdc
export SHIFT_SDC_FILE = constraints/bcr_engine_shift.sdc
export SDC_FILE       = $(FUNC_SDC_FILE)
export MODE_SDC_FILES = $(SHIFT_SDC_FILE) $(FUNC_SDC_FILE)

RAM_NAMES              = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Floorplan: a core of 4744 sites by 590 rows inside a 1.08 um margin, in a die of 1.6:1.
# The placed cells and taps (10,860 um2) grow by 15% through the clock tree, hold buffers and
# repair, and with the SRAMs (7,876 um2) they fill half of it once routed.
DIE_AREA_base         = 0 0 258.336 161.460
export CORE_AREA_base = 1.08 1.08 257.256 160.380

# The narrow revision keeps the height and 50/56 of the sites, rounded down to 4235 (228.69 um),
# so the same cells fill 56% of it. Pins and macros are placed from 50/56 of the base core's width
# in both revisions, which keeps them at the same places.
DIE_AREA_narrow  = 0 0 230.850 161.460
CORE_AREA_narrow = 1.08 1.08 229.770 160.380
export NARROW_SHARE = 0.892857

REVISION ?= base
export DIE_AREA  = $(DIE_AREA_$(REVISION))
export CORE_AREA = $(CORE_AREA_$(REVISION))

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
export PRE_GLOBAL_PLACE_TCL   = flow/spares.tcl
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl

# The narrow revision stitches its scan chains in the order that the base revision wrote
SCAN_ORDER_IN_narrow = $(WORK_HOME)/results/asap7/bcr_engine/base/scan_order.txt
export SCAN_ORDER_IN = $(SCAN_ORDER_IN_$(REVISION))

# Timing at both corners, the SRAMs' single view in each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN       = 10
export CAP_MARGIN        = 10

# Repair after placement, with buffers on the scan ports
export PRE_RESIZE_TCL = flow/scan_buffers.tcl

# Clock tree. Timing is repaired in the hook, once the port delays count from the built tree. The
# builder keeps about 46 ps back for what legalizing and routing add to its skew (CTS-0911). Against a
# limit of 25 ps that reserve made it balance with two more levels, which put the port registers of
# the release 2.0 netlist 30 to 44 ps later than the SoC balances each slot to. At 40 ps the tree is
# two levels shallower, with 28 ps of skew, and CLOCK_ROOT_PAD buffers ahead of its root then set the
# insertion at the port registers of each product (flow/cts_repair.tcl), one of about 25 ps at SS in
# the base and the narrow revision. Without it the base's port registers landed 28.6 ps early at SS
# on the netlist of the mended RTL (run 23).
export PRE_CTS_TCL            = flow/cts_prepare.tcl
export CTS_ARGS               = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
                                -root_buf BUFx12_ASAP7_75t_L -max_skew 40
export CLOCK_ROOT_PAD_CELL    = BUFx4_ASAP7_75t_L
CLOCK_ROOT_PAD_base          ?= 1
CLOCK_ROOT_PAD_narrow        ?= 1
export CLOCK_ROOT_PAD        ?= $(CLOCK_ROOT_PAD_$(REVISION))
export CLOCK_TAP_BUFFER       = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_repair.tcl

# Both revisions keep the synthesized logic: timing repair sizes and buffers, and neither swaps pins
# nor rebuilds cones of logic, so that the narrow revision's logic is the base's (its frozen check).
# A rebuild that the base's repair kept at the clock tree once left the narrow revision 1,078 cones
# apart from it.
export SKIP_PIN_SWAP = 1

# Hold credit of the tile link and result stream inputs in ps (flow/link_inputs.tcl). tile_first
# reaches the beat counter through one gate, and at a credit of 8 the repairs buffered that path for
# hold that the routed extraction then read 20 ps better, in the control logic that the tile link's
# setup runs through: 6 ps of setup were left at SS in the narrow revision, and -67 ps in the base once
# the stock repair after global routing kept off the inputs' own nets too (run 20).
export LINK_INPUT_HOLD_CREDIT ?= 16

# Routing and finish
export PRE_GLOBAL_ROUTE_TCL  = flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_repair.tcl
export FILL_CELLS            = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL  = flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL = flow/final_report.tcl
