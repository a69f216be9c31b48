# CLOCKS
create_clock -name clk -period 7.1428 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# CLOCK SLEW
# Far below what any tree on this kit reaches, so every clock pin is over.
set_max_transition -clock_path 0.02 [get_clocks {clk reg_clk}]
