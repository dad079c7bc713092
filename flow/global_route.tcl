source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB) $timing_corners
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# signals stay on M2 to M7 and the trunk of the clock on M5 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
read_tree_constraints {estimate_parasitics -global_routing}
report_timing_summary $::env(RESULTS_DIR)/routed
report_corner_slacks $::env(RESULTS_DIR)/routed.corners.rpt

# repair on the global routes, which are then mended where cells changed
global_route -start_incremental

# The tree was built on estimated wires, and a branch can read over its limit on the
# global routes, so the clock nets are checked again there.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
puts "clock drivers sized on the global routes: [size_clock_drivers $clock_nets $tree_slew_limit {estimate_parasitics -global_routing}]"
repair_design -slew_margin $slew_margin
set held [hold_bus_trees]
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < 0} {
  repair_setup_with_slvt $setup_margin
}
free_bus_trees $held
repair_hold $hold_margin

# The write-data trees' cells leave the one-ended rails as the clock drivers do, because
# with the data flipping in every cycle their current sets the drop there (record 046).
set tree_cells [bus_tree_cells]
puts "[move_out_of_bands $tree_cells [one_ended_bands]] of the [llength $tree_cells] cells of the write-data trees moved out of the one-ended rails"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
global_connect
check_supplies

# The kit's LEF states no antenna rules, so the check finds nothing there.
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antennas.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
}

estimate_parasitics -global_routing
report_timing_summary $::env(RESULTS_DIR)/global

# Detailed routing waits for setup that is nearly met, since it gains only some tens
# of picoseconds on the global route.
set setup [worst_slack -max]
if {$setup < -$route_setup_limit} {
  error [format "setup misses by %.1f ps on the global route, more than the %.0f ps that routing may gain" [expr {-$setup}] $route_setup_limit]
}
report_corner_slacks $::env(RESULTS_DIR)/global.corners.rpt
report_clock_corners $::env(RESULTS_DIR)/global
report_worst_paths $::env(RESULTS_DIR)/global.paths.rpt 20
report_cells_by_unit $::env(RESULTS_DIR)/global_cells_by_unit.rpt
report_threshold_mix $::env(RESULTS_DIR)/global.vt.rpt $slvt_share_limit
report_wire_length -summary -global_route > $::env(RESULTS_DIR)/global.wires.rpt

write_db $::env(OUTPUT_DB)
