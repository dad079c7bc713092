# register port crossings, one functional clk period of the grade in every mode
set crossing_bound $grade_period

# asynchronous clocks: bound the synchronized request and the held write, address and data into clk
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $crossing_bound
# asynchronous clocks: no hold relation exists from reg_clk to clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous clocks: bound the synchronized acknowledge and the held read data into reg_clk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $crossing_bound
# asynchronous clocks: no hold relation exists from clk to reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# A zero input delay gives each reset a launch clock, so that the timer sees its paths as constrained.
# The set_max_delay bounds below are what limits them.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# rst_n asserts without a clock into the clk reset synchronizer, so bound it by the clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk] $crossing_bound
# rst_n is also sampled by the reg_clk synchronizer that shows the register side a main reset
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk] $crossing_bound
# rst_n has no clock, so its assertion has no removal check
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n asserts without a clock into the reg_clk reset synchronizer
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks reg_clk] $crossing_bound
# reg_rst_n has no clock, so its assertion has no removal check
set_false_path -hold -from [get_ports reg_rst_n]
