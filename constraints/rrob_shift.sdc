set constraints [file dirname [file normalize [info script]]]

# the 900 MHz grade
set grade 900m
source [file join $constraints rrob_grades.tcl]

set clk_period 10000
set reg_clk_period 10000
source [file join $constraints rrob_clocks.tcl]

# the scan enable is held high in shift, so only chain paths reach the scan inputs of the flip-flops
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints rrob_derates.tcl]
source [file join $constraints rrob_ports.tcl]
source [file join $constraints rrob_crossings.tcl]
