# clocks of the mode
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# slew limits
set_max_transition -clock_path 50 [all_clocks]
set_max_transition -data_path 80 [all_clocks]
set_max_transition 80 [current_design]
