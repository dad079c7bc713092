source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB) $timing_corners
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
lassign [split $signal_layers -] bottom_layer top_layer
read_tree_constraints [list read_spef $::env(INPUT_SPEF)]
set block [ord::get_db_block]
set out $::env(RESULTS_DIR)

# layers of the rerouted nets; M4 and above keep the wires of release 1.1
set eco_layers M2-M3

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc report_register {file register} {
  close [open $file w]
  foreach corner [sta::corners] {
    foreach side {max min} {
      report_checks -to [get_pins $register/D] -path_delay $side -corner [$corner name] \
        -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded >> $file
    }
  }
}

# the register and its next state in release 1.1
# D = q & !write | wdata[0] & write | !reset, from one AO221 whose C pin is the reset.
# Release 1.2 needs D = (q & !write | wdata[0] & write) & reset, which is the AO221's
# output ANDed with the reset: an inverter on the AO221 and a NOR2 with the reset's
# complement, which is the net on the AO221's C pin.
set register {u_regs.intake_enable$_SDFFE_PP1P_}
set register_inst [find_instance $register]
set next_net [pin_net $register_inst D]
set gate {}
foreach iterm [$next_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match AO221x* [[$gate getMaster] getName]] || [llength [$next_net getITerms]] != 2} {
  error "$register/D is not driven by an AO221 alone, so the layout is not that of release 1.1"
}
set reset_net [pin_net $gate C]
set reset_driver {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_driver [$iterm getInst]
  }
}
puts "register $register, next state [$next_net getName] from [$gate getName] ([[$gate getMaster] getName]),\
  reset complement [$reset_net getName] from [$reset_driver getName]"

report_register $out/eco_before.rpt $register

# spares
# The spare of each kind nearest the register is taken, among those whose inputs are all
# still on a low tie of their cluster.
proc free_spare {kind master x y} {
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\[a-z\]+\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low_* [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {!$free} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind"
  }
  return $best
}

# The reset's complement is taken from the leaf of the reset tree nearest the spare, among
# the nets of the same polarity behind the reset synchronizer's buffers and inverters.
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc nearest_leaf {net x y} {
  set root $net
  set inverted 0
  while {[set driver [net_driver $root]] ne "" && [buffer_like [$driver getInst]]} {
    set root [[[$driver getInst] findITerm A] getNet]
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  set best $net
  set best_distance {}
  set front [list [list $root $inverted]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry leaf parity
    if {$parity == 0} {
      foreach iterm [$leaf getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![buffer_like $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend front [list $output [expr {[string match INV* [[$inst getMaster] getName]] ? !$parity : $parity}]]
    }
  }
  return $best
}

set kinds [dict create]
foreach {kind master count} $spare_kinds {
  dict set kinds $kind $master
}
set box [$register_inst getBBox]
set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
set inverter [free_spare inv [dict get $kinds inv] $register_x $register_y]
set nor [free_spare nor2 [dict get $kinds nor2] $register_x $register_y]
set used [list $inverter $nor]
set box [$nor getBBox]
set leaf_net [nearest_leaf $reset_net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
puts "spares [$inverter getName] and [$nor getName], reset complement from [$leaf_net getName]"

# connections
global_route -start_incremental

set touched [list $next_net $leaf_net]
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      if {$tie ni $touched} {
        lappend touched $tie
      }
      $iterm disconnect
    }
  }
}
set inverted_net [odb::dbNet_create $block eco_intake_enable_n]
set new_next_net [odb::dbNet_create $block eco_intake_enable_next]
[$register_inst findITerm D] disconnect
[$inverter findITerm A] connect $next_net
[$inverter findITerm Y] connect $inverted_net
[$nor findITerm A] connect $inverted_net
[$nor findITerm B] connect $leaf_net
[$nor findITerm Y] connect $new_next_net
[$register_inst findITerm D] connect $new_next_net
lappend touched $inverted_net $new_next_net
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net $touched {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Only the touched nets are routed again. The reset leaf keeps its wires and gains a
# branch to the new pin, and the ties, which only lose pins, keep their layers, so that
# the router can lay the rest of their wires as before.
set rerouted {}
foreach net $touched {
  if {$net eq $leaf_net} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![string match spare_*_low_* [$net getName]]} {
    lappend rerouted [$net getName]
  }
}
set_net_routing -layers $eco_layers [get_nets $rerouted]
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/eco_drc.rpt -verbose 1
puts "router markers after the change: [count_markers $out/eco_drc.rpt]"

set stream [open $out/used_spares.txt w]
puts $stream "# spares taken by the release 1.2 change, written by flow/spare_eco.tcl"
foreach inst $used {
  set box [$inst getBBox]
  puts $stream [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $stream
set stream [open $out/touched_nets.txt w]
puts $stream "# nets rerouted by the release 1.2 change, written by flow/spare_eco.tcl"
foreach net $touched {
  puts $stream [$net getName]
}
close $stream

global_connect
check_placement -verbose
check_supplies
write_db $::env(OUTPUT_DB)
write_def $out/$::env(DESIGN_NAME).def
write_verilog $out/$::env(DESIGN_NAME).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN_NAME).spef
read_tree_constraints [list read_spef $out/$::env(DESIGN_NAME).spef]
report_register $out/eco_after.rpt $register
report_timing_summary $out/final
report_corner_slacks $out/final.corners.rpt
report_clock_corners $out/final
report_worst_paths $out/final.paths.rpt 20
report_threshold_mix $out/final.vt.rpt $slvt_share_limit
