# bcr_engine grade fast (release 1.3, narrow outline at 1.1 GHz), function mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]

# Scan is off in function mode.
set_case_analysis 0 [get_ports scan_en]
# Reset bypass and scan_out gating are off in function mode.
set_case_analysis 0 [get_ports scan_mode]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tile link, north edge
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {tile_valid tile_first tile_data[*] tile_angle[*] tile_pitch[*]}]
set_input_delay {*}$outside -max 650 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 650 [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# Result stream, east edge
set_input_delay {*}$outside -max 450 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_first res_last res_data[*]}]
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports of the clk chains
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -max 1000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# scan_in reaches only SI pins, which scan_en (held at 0 above) never selects in function mode,
# so the tester's budget may take a second cycle there.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
# Hold stays at the launching edge.
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]

# Core reset
set_input_delay -clock clk 0 [get_ports rst_n]

# AHB-Lite, its reset and the interrupt, south edge
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$outside -max 1000 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$outside -max 1000 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Scan ports of the hclk chain
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and hclk
# The two clocks are asynchronous. Every crossing ends in a two-flop synchronizer or in data held
# stable for the whole handshake, so only its delay is bounded, to one period of the faster clock (909 ps).
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks hclk]
# The same bound for the way back into the core.
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the synchronizers take the risk of metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Likewise for the way back.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous core reset
# rst_n is asserted at any time and only enters the reset synchronizer, so its delay is bounded like a crossing.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# The synchronizer's first stage may go metastable on rst_n, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]
