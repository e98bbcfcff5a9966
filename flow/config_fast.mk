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

# Hold repair counts the tile link and result stream inputs as arriving 16 ps after their minimum
# input delay, not 8. Every picosecond of hold delay on these inputs costs about 1.7 ps of setup at
# SS, which the tile link lacks at 0.909 ns, and the routed extraction reads their hold 9 to 12 ps
# better than the estimates that repair sees.
export LINK_INPUT_HOLD_CREDIT ?= 16
