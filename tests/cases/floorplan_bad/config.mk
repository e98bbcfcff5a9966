# Flow settings that break the floorplan rules: signals up to M9 and no macro keep-out
export CORE_AREA         = 1.08 1.08 99.36 61.56
export NARROW_SHARE      = 0.892857
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
