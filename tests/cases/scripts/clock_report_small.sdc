create_clock -name clk -period 7.0 [get_ports clk]
create_clock -name axi_clk -period 14.0 [get_ports axi_clk]
