# After global routing: scan shift hold, and the slew that hold buffers broke

set ::clock_tree_built 1
source flow/timing_report.tcl

global_route -start_incremental
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_sdc $::env(FUNC_SDC_FILE)
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

mode_reports 5_1_grt
