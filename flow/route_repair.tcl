# After global routing: scan shift hold, and the slew that hold buffers broke

set ::clock_tree_built 1
source flow/timing_report.tcl
source flow/link_inputs.tcl

global_route -start_incremental
hold_link_input_nets
read_sdc $::env(SHIFT_SDC_FILE)
credit_link_input_hold
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_sdc $::env(FUNC_SDC_FILE)
credit_link_input_hold

# SRAM inputs lose up to 14 ps of hold between global routing and the routed extraction, because
# their last wires run along the macro edge. They are repaired here against 15 ps more hold
# uncertainty at the SRAM clock pins (23 ps against the constraints' 8), which is taken off again
# before the constraints are written.
set sram_clock_pins [get_pins *u_ram/clk]
set_clock_uncertainty -hold 23 $sram_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_clock_uncertainty -hold $sram_clock_pins
free_link_input_nets
read_sdc $::env(FUNC_SDC_FILE)
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

mode_reports 5_1_grt
