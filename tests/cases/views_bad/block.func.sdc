current_design block
create_clock -name clk -period 709.0000 [get_ports {clk}]
