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

# Each macro's gate takes the place of the nearest branch buffer, one that feeds leaf
# buffers, on a branch of its own from the same net, and a buffer beside the macro's clock
# pin drives the pin. The macro then sees as many stages as the registers around it, and
# the gate adds no load to their branch.
set branches {}
foreach leaf [clock_leaves $macro_clock_net] {
  foreach iterm [[lindex $leaf 0] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set feed [[[$iterm getInst] findITerm A] getNet]
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal] && [string match BUF* [[[$feed_iterm getInst] getMaster] getName]]} {
        lappend branches [$feed_iterm getInst]
      }
    }
  }
}
set branches [lsort -unique $branches]
if {[llength $branches] == 0} {
  error "the tree of $macro_clock_net has no buffer that feeds a leaf buffer"
}

# A tree net takes at most two gates, so that its driver can meet the tree's slew limit
# with them: four gates on one net read 45.1 ps with its largest driver, three 41.3 ps.
set macro_gates_per_net 2
set gated_nets {}
set gates_on_net [dict create]
foreach macro_clock $macro_clocks {
  lassign $macro_clock pin gate
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set step [expr {$macro_halo + 1.0}]
  set macro_box [[$pin getInst] getBBox]
  set outward [expr {$x > [ord::dbu_to_microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]] ? $step : -$step}]
  set place [list [expr {$x + $outward}] $y]

  set branch {}
  foreach candidate $branches {
    set candidate_net [[[$candidate findITerm A] getNet] getName]
    if {[dict exists $gates_on_net $candidate_net] && [dict get $gates_on_net $candidate_net] >= $macro_gates_per_net} continue
    lassign [$candidate getLocation] branch_x branch_y
    set distance [expr {abs([ord::dbu_to_microns $branch_x] - [lindex $place 0]) + abs([ord::dbu_to_microns $branch_y] - $y)}]
    if {$branch eq "" || $distance < $reach} {
      set branch $candidate
      set reach $distance
    }
  }
  if {$branch eq ""} {
    error "no branch of $macro_clock_net has room for the clock gate of [[$pin getInst] getName]"
  }
  set source [[$branch findITerm A] getNet]
  dict incr gates_on_net [$source getName]
  [$gate findITerm CLK] connect $source
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]

  # a branch beyond the gate's reach would leave the gate a long wire, so the gate then
  # stands within reach of the macro's clock buffer, towards the branch, and the tree net
  # takes the rest of the wire
  lassign [$branch getLocation] branch_x branch_y
  if {$reach > $macro_gate_reach} {
    set share [expr {$macro_gate_reach / $reach}]
    set branch_x [ord::microns_to_dbu [expr {[lindex $place 0] + $share * ([ord::dbu_to_microns $branch_x] - [lindex $place 0])}]]
    set branch_y [ord::microns_to_dbu [expr {$y + $share * ([ord::dbu_to_microns $branch_y] - $y)}]]
  }
  $gate setLocation $branch_x $branch_y
  $gate setPlacementStatus PLACED
  lappend gated_nets $source

  regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _ name
  insert_buffer -buffer_cell $macro_clock_cell -load_pins [get_pins "[[$pin getInst] getName]/$macro_clock_pin"] \
    -location $place -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "%s clocked from %s through gate %s in the place of branch buffer %s, %.1f um from the clock buffer" \
    [[$pin getInst] getName] [$source getName] [$gate getName] [$branch getName] $reach]
}

# Several gates can hang on one tree net, so its driver is sized up along the buffer list
# until the net meets the tree's slew limit again.
estimate_parasitics -placement
foreach net [lsort -unique $gated_nets] {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "[$net getName] takes a macro clock gate but is driven by no cell"
  }
  set size [lsearch $clock_buffers [[$driver getMaster] getName]]
  if {$size < 0} {
    error "the driver of [$net getName] is [[$driver getMaster] getName], which is not in the clock buffer list"
  }
  set sizes [lrange $clock_buffers $size end]
  foreach cell $sizes {
    if {$cell ne [[$driver getMaster] getName]} {
      replace_cell [get_cells [$driver getName]] $cell
      estimate_parasitics -placement
    }
    set worst 0
    foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $tree_slew_limit} break
  }
  puts [format "%s drives %s with its gates, %.1f ps at the pins" [$driver getName] [$net getName] $worst]
  if {$worst > $tree_slew_limit} {
    error [format "%s is %.1f ps at its pins with the largest clock buffer, over the tree's %s ps" [$net getName] $worst $tree_slew_limit]
  }
}

# The legalizer puts the tree's strongest drivers against the macro halos, at the
# unfed ends of the rails, and those drivers move out to where both nets are fed.
set bands [one_ended_bands]
set drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $edge_driver_cells $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend drivers $inst
      break
    }
  }
}
set moved [move_out_of_bands $drivers $bands]
puts "$moved clock drivers moved out of the one-ended rails beside the macro columns and the core's edges, bands [join [lmap band $bands {format %.2f-%.2f {*}[lrange $band 0 1]}] {, }]"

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
  repair_setup_with_slvt $setup_margin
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
