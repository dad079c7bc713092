source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB) $timing_corners
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1
puts "router markers: [count_markers $::env(RESULTS_DIR)/route_drc.rpt]"

# fill every gap in the rows beside the taps
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Extraction drops the router's patches from the design in memory, so the database is
# written first and later stages time it from the SPEF.
write_db $::env(OUTPUT_DB)
extract_layout $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
read_tree_constraints [list read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef]

report_timing_summary $::env(RESULTS_DIR)/routed
report_corner_slacks $::env(RESULTS_DIR)/routed.corners.rpt
report_clock_corners $::env(RESULTS_DIR)/routed
report_worst_paths $::env(RESULTS_DIR)/routed.paths.rpt 20
report_cells_by_unit $::env(RESULTS_DIR)/routed_cells_by_unit.rpt
report_wire_length -summary -detailed_route > $::env(RESULTS_DIR)/routed.wires.rpt
