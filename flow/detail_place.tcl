source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
check_constraints $::env(RESULTS_DIR)/unconstrained.rpt

# every port that switches meets a buffer of its own first
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# SLVT only where LVT and RVT leave setup missed
set held [hold_bus_trees]
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < 0} {
  repair_setup_with_slvt $setup_margin
}
free_bus_trees $held
detailed_placement
improve_placement

# slews that timing repair and legalization left over the limit
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_timing_summary $::env(RESULTS_DIR)/placed
report_worst_paths $::env(RESULTS_DIR)/placed.paths.rpt 20
report_cells_by_unit $::env(RESULTS_DIR)/placed_cells_by_unit.rpt
report_threshold_mix $::env(RESULTS_DIR)/placed.vt.rpt $slvt_share_limit

write_db $::env(OUTPUT_DB)
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
