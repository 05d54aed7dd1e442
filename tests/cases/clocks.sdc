create_clock -name core_clk -period 1017.25 [get_ports clk_core]
create_clock -name reg_clk -period 16276 [get_ports clk_reg]
set_clock_groups -asynchronous -group core_clk -group reg_clk
