source constraints/func.sdc
set_clock_uncertainty -hold 0.2 [get_clocks clk]
