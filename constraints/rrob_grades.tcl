# Speed grades of the block: the clk period and the budgets of the west and east ports,
# in ps. Each grade's budgets keep the same share of its period (interface specification,
# speed grades). The top-level file of a mode sets grade before it sources this file.
set grades {
  900m {period 1111 west_input 610 west_output 555 east_input 445 east_output 445}
  1g   {period 1000 west_input 550 west_output 500 east_input 400 east_output 400}
}
if {![info exists grade] || ![dict exists $grades $grade]} {
  error "rrob_grades.tcl: grade must be one of [dict keys $grades]"
}
set grade_period      [dict get $grades $grade period]
set west_input_budget [dict get $grades $grade west_input]
set west_output_budget [dict get $grades $grade west_output]
set east_input_budget [dict get $grades $grade east_input]
set east_output_budget [dict get $grades $grade east_output]
