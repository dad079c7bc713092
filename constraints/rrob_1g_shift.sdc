set constraints [file dirname [file normalize [info script]]]

# the 1 GHz grade
set grade 1g
source [file join $constraints rrob_grades.tcl]

set clk_period 10000
set reg_clk_period 10000
source [file join $constraints rrob_clocks.tcl]

# scan_en stays free, so that its paths to the scan enables of the flip-flops and the test
# enables of the clock gates are timed with its budget
source [file join $constraints rrob_derates.tcl]
source [file join $constraints rrob_ports.tcl]
source [file join $constraints rrob_crossings.tcl]
