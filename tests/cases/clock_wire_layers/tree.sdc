create_clock -name core_clk -period 1000 [get_ports clk]
