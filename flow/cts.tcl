source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB) $timing_corners
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

# The platform's clock wire is 51 ohm/um, while the trunk layer has a third of that.
set_wire_rc -clock -layer $clock_rc_layer

# Each macro is clocked through a clock gate of its own. The tree builder would give the
# gates and macros a tree of their own and clock them early, so every gate waits off the
# clock net until the register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set pin [$inst findITerm $macro_clock_pin]
  set gate {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked through a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  if {$net eq "NULL" || [$net getName] ne $macro_clock_net} {
    error "clock gate [$gate getName] of [$inst getName] is not clocked by $macro_clock_net"
  }
  $gate_clock disconnect
  lappend macro_clocks [list $pin $gate]
}

# the tree builder stops at a flip-flop it may not touch, so the spare flip-flops are free
# while it runs
unset_dont_touch [get_cells spare_*_sdfh_*]

# The tree is built to a tighter clock slew limit than the sign-off's, because the routed
# nets and the Arnoldi delay calculator read several picoseconds above the estimate.
set_max_transition -clock_path $tree_slew_limit [all_clocks]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster {*}[tool_options clock_tree_synthesis]

# the spare flip-flops have their leaves now, and repair leaves them alone from here on
set_dont_touch [get_cells spare_*_sdfh_*]

# leaf nets of the ungated tree of a clock, each with its sinks' places
proc clock_leaves {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Each macro's gate stands where the net ahead of the nearest leaf buffer branches, and a
# buffer beside the macro's clock pin drives the pin. The macro then sees as many stages as
# the registers around it, and the gate adds no load to their branch.
set channel_x [expr {$core_margin + $control_width + [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getWidth]] + $channel_width / 2}]
set leaves [clock_leaves $macro_clock_net]
foreach macro_clock $macro_clocks {
  lassign $macro_clock pin gate
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best {}
  foreach leaf $leaves {
    foreach place [lindex $leaf 1] {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [lindex $leaf 0] $distance]
      }
    }
  }
  set leaf [lindex $best 0]
  set driver {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set feed [[$driver findITerm A] getNet]

  # the gate takes the place of a buffer on a branch of its own, fed from the net ahead
  # of the one that feeds the leaf
  set branch {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch [$iterm getInst]
    }
  }
  if {$branch eq "" || ![string match BUF* [[$branch getMaster] getName]]} {
    error "the feed of leaf [$leaf getName] has no buffer, so gate [$gate getName] would add a stage"
  }
  set source [[$branch findITerm A] getNet]
  set gate_place [$branch getLocation]
  [$gate findITerm CLK] connect $source
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
  $gate setLocation {*}$gate_place
  $gate setPlacementStatus PLACED

  set x [ord::dbu_to_microns $x]
  set step [expr {$macro_halo + 1.0}]
  set place [list [expr {$channel_x > $x ? $x + $step : $x - $step}] [ord::dbu_to_microns $y]]
  regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _ name
  insert_buffer -buffer_cell $macro_clock_cell -load_pins [get_pins "[[$pin getInst] getName]/$macro_clock_pin"] \
    -location $place -buffer_name ${name}_clock -net_name ${name}_clock
  puts "[[$pin getInst] getName] clocked from [$source getName] through gate [$gate getName] on a branch of its own, beside leaf [$leaf getName]"
}

foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    error "clock gate [$inst getName] is [[$inst getMaster] getName]; gates must be x2 or larger"
  }
}

read_tree_constraints {estimate_parasitics -placement}
report_cts -out_file $::env(RESULTS_DIR)/cts.rpt
report_clock_corners $::env(RESULTS_DIR)/tree
report_corner_slacks $::env(RESULTS_DIR)/tree.corners.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(RESULTS_DIR)/tree.hold_ends.rpt

# repair at SS for setup and at both corners for hold
repair_design -slew_margin $slew_margin
set held [hold_bus_trees]
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $setup_margin
}
free_bus_trees $held
repair_hold $hold_margin_tree
detailed_placement
check_placement -verbose

# slews that hold repair and legalization left over the limit
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_timing_summary $::env(RESULTS_DIR)/cts
report_corner_slacks $::env(RESULTS_DIR)/cts.corners.rpt
report_clock_corners $::env(RESULTS_DIR)/cts
report_worst_paths $::env(RESULTS_DIR)/cts.paths.rpt 20
report_cells_by_unit $::env(RESULTS_DIR)/cts_cells_by_unit.rpt
report_threshold_mix $::env(RESULTS_DIR)/cts.vt.rpt $slvt_share_limit

write_db $::env(OUTPUT_DB)
