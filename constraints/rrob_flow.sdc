set constraints [file dirname [file normalize [info script]]]

# functional clocks with scan_en free, so that shift paths get hold repair too
set clk_period 1111
set reg_clk_period 10000
source [file join $constraints rrob_clocks.tcl]
source [file join $constraints rrob_derates.tcl]
source [file join $constraints rrob_ports.tcl]
source [file join $constraints rrob_crossings.tcl]
