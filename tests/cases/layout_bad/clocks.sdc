# Both clocks propagated
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [get_clocks {clk hclk}]
