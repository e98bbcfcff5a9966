# Layout settings of grade fast (release 1.3): the narrow revision at 1.1 GHz, from its own netlist

include flow/config.mk

# Narrow outline, floorplan, grid and pins
export DIE_AREA  = $(DIE_AREA_narrow)
export CORE_AREA = $(CORE_AREA_narrow)

# The grade's constraints at 0.909 ns
export FUNC_SDC_FILE  = constraints/bcr_engine_fast_func.sdc
export SHIFT_SDC_FILE = constraints/bcr_engine_fast_shift.sdc

# Its own eight chains, stitched by location and balanced as in the base revision
export SCAN_ORDER_IN =

# The grade's netlist is its own, so repair may swap pins
export SKIP_PIN_SWAP = 0

# The beat counter's clock at the registers' mean, then the stock flow's hooks
export POST_CTS_TCL     = flow/fast_cts.tcl
export LINK_BEAT_OFFSET ?= 0
export LINK_BEAT_BUFFER ?= BUFx2_ASAP7_75t_L

# Clock tree. At 0.909 ns the tile link has no room for the hold buffers that a skew of 30 to 40 ps
# brings to its control registers, so the grade keeps a skew limit of 25 ps. The trunk is SLVT, which
# keeps the tree as short as the 40 ps limit does for the 1.0 GHz revisions. On the netlist of the
# mended RTL the tree alone puts the grade's port registers at the narrow slot's insertion, where a
# buffer ahead of the root had put them 20.3 ps late at FF (run 23).
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_SL -tree_buf BUFx12_ASAP7_75t_SL -max_skew 25
CLOCK_ROOT_PAD_fast ?= 0
