set constraints [file dirname [file normalize [info script]]]

# the 900 MHz grade
set grade 900m
source [file join $constraints rrob_grades.tcl]

set clk_period 10000
set reg_clk_period 10000
source [file join $constraints rrob_clocks.tcl]

source [file join $constraints rrob_derates.tcl]
source [file join $constraints rrob_ports.tcl]
source [file join $constraints rrob_crossings.tcl]

# scan_en stays free, so that its paths to the scan enables of the flip-flops and the test
# enables of the clock gates are timed with its budget. It enables the scan flip-flops of
# reg_clk too, so it is timed against that clock as well, with the same budget. Its paths
# from one clock's budget into the other clock's flip-flops are bounded by the shift
# period, in place of the crossings' bound of one functional period, because the tester
# gives scan_en a whole shift period before the next edge of either clock.
set_input_delay {*}$reg_clk_edge -max $scan_reg_clk_budget -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clk_edge -min 0 -add_delay [get_ports scan_en]
set_max_delay -from [get_ports scan_en] -to [get_clocks clk] $clk_period
set_max_delay -from [get_ports scan_en] -to [get_clocks reg_clk] $reg_clk_period
