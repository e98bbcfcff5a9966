# Both clocks propagated, with the clock of the SRAM cases cut at the end of the buffer chain
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [get_clocks {clk hclk}]
set_disable_timing [get_cells chain_3]
