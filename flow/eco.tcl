source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB) $timing_corners
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
lassign [split $signal_layers -] bottom_layer top_layer
read_tree_constraints [list read_spef $::env(INPUT_SPEF)]

# Clock nets that read over the clock-net slew aim on the extracted wires have their driver
# sized up along its list. Where the largest size leaves pins over the aim, as on a branch
# of 80 um, a clock buffer halfway along the wire drives them. Both are rerouted here, and
# the repair below times them.
set clock_slew_aim 45
set clock_over {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_net_slew $net] > $clock_slew_aim} {
    lappend clock_over $net
  }
}
if {[llength $clock_over]} {
  puts "clock nets over the aim of $clock_slew_aim ps on the routed wires: [join [lmap net $clock_over {$net getName}] {, }]"
  remove_fillers
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
    }
  }
  global_route -start_incremental
  size_clock_drivers $clock_over $clock_slew_aim {}
  set split 0
  foreach net $clock_over {
    set far {}
    foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[get_property $load slew_max] > $clock_slew_aim} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} continue
    set driver_xy {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_xy [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set far_x 0.0
    set far_y 0.0
    foreach load $far {
      set iterm [[ord::get_db_block] findITerm [get_full_name $load]]
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set far_x [expr {$far_x + $x / double([llength $far])}]
      set far_y [expr {$far_y + $y / double([llength $far])}]
    }
    set place [list [ord::dbu_to_microns [expr {round(([lindex $driver_xy 0] + $far_x) / 2)}]] \
      [ord::dbu_to_microns [expr {round(([lindex $driver_xy 1] + $far_y) / 2)}]]]
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $far -location $place \
      -buffer_name eco_clock_$split -net_name eco_clock_net_$split
    puts [format "%s: %d pins over the aim driven by eco_clock_%d at (%.1f, %.1f)" [$net getName] [llength $far] $split {*}$place]
    incr split
  }
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
  puts "router markers after the clock round: [count_markers $::env(RESULTS_DIR)/eco_drc.rpt]"
  filler_placement $fill_cells
  set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
  extract_layout $spef
  read_tree_constraints [list read_spef $spef]
  set ::env(INPUT_DRC) $::env(RESULTS_DIR)/eco_drc.rpt
}

set markers [count_markers $::env(INPUT_DRC)]
set limits [count_limit_violations]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d pins over a limit, %d router markers" $setup $hold $limits $markers]

# A round of repair on the routed wires, rerouting only what it changed. Cells that
# stay are locked while the new ones are legalized. Setup is repaired to the grade's aim
# of +20 ps and 2 ps more, since the sign-off has read the final layouts within 0.1 ps of
# this timer.
set setup_aim 22
if {$setup < $setup_aim || $hold < $hold_margin_eco || $limits > 0 || $markers > 0} {
  remove_fillers
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 0
  set held [hold_bus_trees]
  repair_timing -setup -setup_margin $setup_aim
  free_bus_trees $held
  repair_hold $hold_margin_eco
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
  puts "router markers after the repair: [count_markers $::env(RESULTS_DIR)/eco_drc.rpt]"
  filler_placement $fill_cells
}

# A delay cell of the hold round can be left driving a large buffer over the slew limit,
# which shows only on the extracted wires. Such pins get a round of slew repair on them,
# in which only a larger delay cell can mend a single load, so the delay cells are free.
set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
for {set round 1} {1} {incr round} {
  extract_layout $spef
  read_tree_constraints [list read_spef $spef]
  set limits [count_limit_violations]
  set_data_slew_limit $data_slew_aim
  set over_aim [sta::max_slew_violation_count]
  if {($limits == 0 && $over_aim == 0) || $round > 2} break
  puts "extracted: $limits pins over a limit, $over_aim over the data slew aim, slew round $round"
  remove_fillers
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
    }
  }
  global_route -start_incremental
  unset_dont_use [get_lib_cells $hold_cells]
  repair_design -slew_margin 0
  set_dont_use [get_lib_cells $hold_cells]
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
  puts "router markers after the slew round: [count_markers $::env(RESULTS_DIR)/eco_drc.rpt]"
  filler_placement $fill_cells
}

if {$over_aim > 0} {
  puts "data slew aim: $over_aim pins stay over it after the last slew round"
}

# the constraints again, with the data slew limit in place of the aim
read_tree_constraints [list read_spef $spef]

global_connect
check_placement -verbose
check_supplies
write_db $::env(OUTPUT_DB)
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
report_timing_summary $::env(RESULTS_DIR)/final
report_corner_slacks $::env(RESULTS_DIR)/final.corners.rpt
report_clock_corners $::env(RESULTS_DIR)/final
report_worst_paths $::env(RESULTS_DIR)/final.paths.rpt 20
report_cells_by_unit $::env(RESULTS_DIR)/final_cells_by_unit.rpt
report_threshold_mix $::env(RESULTS_DIR)/final.vt.rpt $slvt_share_limit

# the sign-off judges slew and capacitance on its own extraction, and a pin over a limit
# here stops the flow before it
set limits [count_limit_violations]
if {$limits > 0} {
  error "$limits pins of the final layout are over a slew, capacitance or fanout limit, see $::env(RESULTS_DIR)/final.drv.rpt"
}
