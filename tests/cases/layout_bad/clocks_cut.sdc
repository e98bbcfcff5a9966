# Both clocks propagated, with hclk cut at its root buffer
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [get_clocks {clk hclk}]
set_disable_timing [get_cells buf_hclk]
