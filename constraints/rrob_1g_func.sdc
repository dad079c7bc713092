set constraints [file dirname [file normalize [info script]]]

# the 1 GHz grade
set grade 1g
source [file join $constraints rrob_grades.tcl]

set clk_period $grade_period
set reg_clk_period 10000
source [file join $constraints rrob_clocks.tcl]

# functional use holds the scan enable low, so no shift path is timed
set_case_analysis 0 [get_ports scan_en]
# with scan_en low every flip-flop selects D, so the value on scan_in is of no account
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $constraints rrob_derates.tcl]
source [file join $constraints rrob_ports.tcl]
source [file join $constraints rrob_crossings.tcl]

# scan_out repeats the last flip-flop of its chain and is not defined in functional use
set_false_path -to [get_ports {scan_out[*]}]
