create_clock -name core_clk -period 1017.25 [get_ports clk_core]
