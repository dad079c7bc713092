set constraints [file dirname [file normalize [info script]]]

# the 1 GHz grade
set grade 1g
source [file join $constraints rrob_grades.tcl]

# functional clocks with scan_en free, so that shift paths get hold repair too
set clk_period $grade_period
set reg_clk_period 10000
source [file join $constraints rrob_clocks.tcl]
source [file join $constraints rrob_derates.tcl]
set scan_share 0
source [file join $constraints rrob_ports.tcl]
source [file join $constraints rrob_crossings.tcl]
