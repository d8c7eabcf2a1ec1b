create_clock -name core_clk -period 8.680 [get_ports clk]
