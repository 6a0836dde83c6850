# Planted fault: an uncertainty that leaves no setup slack on core_clk
source constraints/func.sdc
set_clock_uncertainty -setup 7.9 [get_clocks core_clk]
