set constraints [file dirname [file normalize [info script]]]

# the 900 MHz grade
set grade 900m
source [file join $constraints rrob_grades.tcl]

# functional clocks with scan_en free, so that shift paths get hold repair too
set clk_period $grade_period
set reg_clk_period 10000
source [file join $constraints rrob_clocks.tcl]
source [file join $constraints rrob_derates.tcl]
set scan_share 0
source [file join $constraints rrob_ports.tcl]
source [file join $constraints rrob_crossings.tcl]
