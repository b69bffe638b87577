create_clock -name clk -period 40.0 [get_ports clk]
