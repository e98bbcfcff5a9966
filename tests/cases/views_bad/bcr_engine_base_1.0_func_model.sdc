# bcr_engine base release 1.0, func mode
current_design bcr_engine
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
create_clock -name hclk -period 2500.0000 [get_ports {hclk}]
set_propagated_clock [get_clocks {hclk}]
create_clock -name tester -period 1000.0000
set_input_delay 450.0000 -clock [get_clocks {clk}] -max [get_ports {res_ready}]
set_output_delay 450.0000 -clock [get_clocks {clk}] -max [get_ports {res_valid}]
set_false_path -hold\
    -from [get_ports {rst_n}]
set_case_analysis 0 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {res_ready}]
