proc fail {message} {
  puts "FAIL ir-activity: $message"
  exit 1
}

proc parameter {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cells_power {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return $total
}

# A command that stops with an error ends the run with a FAIL line too.
if {[catch {
  # inputs
  foreach name {DEF SPEF PLATFORM_DIR LIB_DIR OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set root [file join [file dirname [file normalize [info script]]] ..]
  set sdc [parameter IR_SDC [file join $root constraints rrob_1g_func.sdc]]
  foreach file [list $::env(DEF) $::env(SPEF) $sdc $::env(PLATFORM_DIR)/setRC.tcl] {
    if {![file isfile $file] || [file size $file] == 0} {
      fail "no file at $file"
    }
  }
  file mkdir $::env(OUT_DIR)

  # With the write-data trees at 0.445, a global activity of 0.11 puts the standard cells
  # of run 61 at 18.02 mW and those of release 1.5 at 17.18 mW, 7% and 6% under the
  # workload's 19.35 and 18.34 mW at TT.
  set global_activity [parameter IR_GLOBAL_ACTIVITY 0.11]
  set data_activities [parameter IR_DATA_ACTIVITY 0.445]
  set macro_fixed_mw [parameter IR_MACRO_FIXED_MW 3.0]
  set supply 0.70
  foreach value [list $global_activity $macro_fixed_mw {*}$data_activities] {
    if {![string is double -strict $value] || $value < 0} {
      fail "activity or power $value is not a number of 0 or more"
    }
  }

  # layout
  set lef_dir $::env(PLATFORM_DIR)/lef
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef} {
    if {[catch {read_lef $lef_dir/$lef} message]} {
      fail "cannot read $lef_dir/$lef: $message"
    }
  }
  if {[catch {read_def $::env(DEF)} message]} {
    fail "cannot read $::env(DEF): $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$::env(DEF) holds no design"
  }

  # supply pins
  # The analysis takes its sources from the block's supply pins, so each net must have
  # them as M9 straps and nothing else.
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      fail "$::env(DEF) has no special net $net_name"
    }
    set straps 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M9"} {
            fail "$net_name has a pin shape off M9"
          }
          incr straps
        }
      }
    }
    if {$straps == 0} {
      fail "$net_name has no M9 strap among its pins"
    }
    set wires 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          incr wires
        }
      }
    }
    if {$wires == 0} {
      fail "$net_name has no M9 strap in its special wiring"
    }
    puts "supply $net_name: $straps pin shapes and $wires special wires on M9"
  }

  # resistances
  # setRC.tcl gives cuts in kilohms and routing layers in kilohms per um for the layer's
  # width, while the grid analysis reads ohms per cut and per square. The kit gives none
  # for M8 and M9, which take M7's value per square.
  set tech [ord::get_db_tech]
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  set cuts 0
  set layers 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        fail "setRC.tcl names a via layer $name that the LEF lacks"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    } elseif {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        fail "setRC.tcl names a layer $name that the LEF lacks"
      }
      set width [ord::dbu_to_microns [$layer getWidth]]
      set square($name) [expr {$kilohms * 1000.0 * $width}]
      $layer setResistance $square($name)
      incr layers
    }
  }
  if {$cuts == 0 || $layers == 0 || ![info exists square(M7)]} {
    fail "setRC.tcl gives $cuts via and $layers layer resistances, M7 among them"
  }
  foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $square(M7)
  }
  puts [format "resistances: %d cut layers, M1 %.3f, M7 %.3f ohm per square, M7 for M8 and M9" \
    $cuts $square(M1) $square(M7)]

  # TT libraries
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    lappend libraries {*}[lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*]]
  }
  if {[llength $libraries] != 15} {
    fail "found [llength $libraries] TT Liberty files in $::env(LIB_DIR), expected 15"
  }
  lappend libraries $::env(LIB_DIR)/fakeram7_64x256.lib
  suppress_msg 1212 198 1010
  foreach library $libraries {
    if {![file isfile $library] || [catch {read_liberty $library} message]} {
      fail "cannot read $library"
    }
  }

  # parasitics and constraints as the port slack check reads them, at TT
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
  }
  set ::env(SIGNOFF_CORNER) TT
  unset -nocomplain ::env(SIGNOFF_ROLE)
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
  }
  if {[get_clocks -quiet clk] eq ""} {
    fail "$sdc defines no clock clk"
  }
  set_propagated_clock [all_clocks]

  # write-data trees
  # Each register output is followed through buffers and inverters. Every net reached
  # takes the data's activity, and the trees must reach the macros' wd_in pins.
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match u_ret_write.write_data* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    fail "no u_ret_write.write_data register in $::env(DEF)"
  }
  set tree_cells $registers
  set tree_nets {}
  set wd_pins 0
  set other_loads 0
  set frontier {}
  foreach cell $registers {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend frontier [get_nets -quiet -of_objects $pin]
    }
  }
  array set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "" || [info exists seen([get_full_name $net])]} continue
      set seen([get_full_name $net]) 1
      lappend tree_nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend tree_cells $cell
          lappend next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_name $master] eq "fakeram7_64x256" && [string match {wd_in*} [get_property $pin lib_pin_name]]} {
          incr wd_pins
        } else {
          incr other_loads
        }
      }
    }
    set frontier $next
  }
  if {$wd_pins == 0} {
    fail "the write-data trees reach no wd_in pin"
  }
  set tree_pins {}
  foreach net $tree_nets {
    lappend tree_pins {*}[get_pins -quiet -of_objects $net]
  }
  puts [format "write-data trees: %d registers, %d cells, %d nets, %d wd_in pins, %d other loads" \
    [llength $registers] [llength $tree_cells] [llength $tree_nets] $wd_pins $other_loads]

  set macros [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
  if {[llength $macros] == 0} {
    fail "no fakeram7_64x256 macro in $::env(DEF)"
  }

  # global activity
  # A global activity in the timer overrides every activity set on a pin, so the global
  # value is set pin by pin on every other net instead. Clock nets keep the clock's.
  array set tree_net_names {}
  foreach net $tree_nets {
    set tree_net_names([get_full_name $net]) 1
  }
  set other_pins {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {$name in {VDD VSS} || [info exists tree_net_names($name)]} continue
    lappend other_pins {*}[get_pins -quiet -of_objects $net]
  }
  set_power_activity -pins $other_pins -activity $global_activity
  puts [format "global activity %s on %d pins" $global_activity [llength $other_pins]]

  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # one analysis for each data activity
  set results {}
  foreach activity $data_activities {
    set_power_activity -pins $tree_pins -activity $activity
    set probe [lindex $tree_pins 0]
    set density [expr {$activity / ([get_property [get_clocks clk] period] * 1e-12)}]
    if {[catch {get_property $probe activity} annotated] || abs([lindex $annotated 0] - $density) > 1e-6 * ($density + 1)} {
      fail "the timer reads the activity of [get_full_name $probe] as $annotated, not $density per second"
    }

    # power, with the specification's fixed power added to each macro
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set macro_power [cells_power $macros]
    set cell_power [expr {$total - $macro_power}]
    set tree_power [cells_power $tree_cells]
    if {!($cell_power > 0) || !($tree_power > 0)} {
      fail "power reads [format %.3g $cell_power] W in the standard cells and [format %.3g $tree_power] W in the trees"
    }
    foreach cell $macros {
      set power [expr {[cells_power [list $cell]] + $macro_fixed_mw * 1e-3}]
      set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power $power
    }
    set macro_total [expr {$macro_power + [llength $macros] * $macro_fixed_mw * 1e-3}]
    puts [format "activity %s: standard cells %.2f mW (clock %.2f mW, write-data trees %.2f mW), macros %.2f mW, total %.2f mW" \
      $activity [expr {$cell_power * 1e3}] [expr {[lindex $groups 15] * 1e3}] [expr {$tree_power * 1e3}] \
      [expr {$macro_total * 1e3}] [expr {($cell_power + $macro_total) * 1e3}]]
    report_power > $::env(OUT_DIR)/power_$activity.rpt

    # static drop from the M9 pins
    foreach net_name {VDD VSS} {
      set file $::env(OUT_DIR)/[string tolower $net_name]_$activity.volt
      file delete $file
      if {[catch {analyze_power_grid -net $net_name -voltage_file $file} message]} {
        fail "the grid analysis of $net_name stopped: $message"
      }
      if {![file isfile $file]} {
        fail "the grid analysis of $net_name wrote no voltages"
      }
      set stream [open $file]
      gets $stream header
      if {![string match Instance,* $header]} {
        close $stream
        fail "$file starts with $header, not the header of the voltages"
      }
      set nodes 0
      set worst -1.0
      while {[gets $stream line] >= 0} {
        set fields [split [string map {" " ""} $line] ,]
        lassign [lrange $fields end-3 end] layer x y voltage
        if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
            || ![string is double -strict $voltage]} {
          close $stream
          fail "$file has a line that does not parse: $line"
        }
        incr nodes
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
          set worst $drop
          set place [list $layer $x $y [lindex $fields 0]]
        }
      }
      close $stream
      if {$nodes == 0 || $worst < 0} {
        fail "the grid analysis of $net_name reported no drop"
      }
      lassign $place layer x y instance
      set line [format "%s activity %s: worst drop %.2f mV, %.2f%% of %.2f V, at (%.1f, %.1f) on %s, %s, of %d pins" \
        $net_name $activity [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] $supply $x $y $layer $instance $nodes]
      puts $line
      lappend results $line
    }
  }

  puts "global activity $global_activity, data activity [join $data_activities {, }]"
  foreach line $results {
    puts "RESULT $line"
  }
} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
