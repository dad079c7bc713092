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

proc check_number {value} {
  if {![string is double -strict $value] || $value < 0} {
    fail "activity or power $value is not a number of 0 or more"
  }
}

proc is_buffering {cell} {
  set master [get_lib_cells -of_objects $cell]
  return [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
}

proc output_nets {cell} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {nets} {
  set pins {}
  foreach net $nets {
    lappend pins {*}[get_pins -quiet -of_objects $net]
  }
  return $pins
}

# Reads a voltage file of the grid analysis. Returns the worst drop, its place and the drop
# of every instance named in the array given.
proc read_voltages {file net_name supply wanted_name} {
  upvar $wanted_name wanted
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
  set drops {}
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
    if {[info exists wanted([lindex $fields 0])]} {
      lappend drops [lindex $fields 0] $drop
    }
  }
  close $stream
  if {$nodes == 0 || $worst < 0} {
    fail "the grid analysis of $net_name reported no drop"
  }
  return [list $worst $place $nodes $drops]
}

# Solves both nets with each instance at the power given, or with only the instances of
# one piece drawing theirs. The grid analysis adds the power set on an instance to the
# timer's, so the timer's is taken off, and every instance is set again each time.
proc solve_grid {tag power_name timer_name piece} {
  upvar $power_name power $timer_name timer
  foreach name [array names power] {
    set value $power($name)
    if {$piece ne "" && $::piece_of($name) ne $piece} {
      set value 0.0
    }
    set_pdnsim_inst_power -inst $name -power [expr {$value - $timer($name)}]
  }
  set files {}
  foreach net_name {VDD VSS} {
    set file $::env(OUT_DIR)/[string tolower $net_name]_$tag.volt
    file delete $file
    if {[catch {analyze_power_grid -net $net_name -voltage_file $file} message]} {
      fail "the grid analysis of $net_name stopped: $message"
    }
    lappend files $file
  }
  return $files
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
  set macro_fixed_mw [parameter IR_MACRO_FIXED_MW 3.0]
  set gate_activity [parameter IR_GATE_ACTIVITY 2.0]
  set gate_patterns [parameter IR_GATES {u_ret_write.u_write_gate.* u_ret_write.u_west_gate.* u_ret_write.u_east_gate.*
    u_ret_write.u_return_gate.* u_buffer.u_history_one_gate.* u_buffer.u_history_two_gate.* u_buffer.u_data_gate.*
    u_buffer.u_r_queue.u_head_gate.* u_buffer.g_bank*.u_bank_gate.*}]
  set supply 0.70
  check_number $global_activity
  check_number $gate_activity
  check_number $macro_fixed_mw

  # activity groups
  # Each tree is a name and a register pattern. A set names an activity for every tree
  # and may name one for the read path, which otherwise takes the global value. Without
  # sets, each data activity is a set of the single tree, named by its value.
  set trees [parameter IR_TREES {data u_ret_write.write_data*}]
  if {[llength $trees] == 0 || [llength $trees] % 2 != 0} {
    fail "IR_TREES must be pairs of a name and a register pattern"
  }
  set tree_names [dict keys $trees]
  foreach name $tree_names {
    if {$name in {read clock other}} {
      fail "the tree name $name is taken by another group"
    }
  }
  set set_names {}
  set sets_given [expr {[parameter IR_SETS ""] ne ""}]
  if {$sets_given} {
    foreach item [parameter IR_SETS ""] {
      if {![regexp {^([A-Za-z0-9_.]+):(.+)$} $item -> name body]} {
        fail "activity set $item is not name:group=value,..."
      }
      set values {}
      foreach pair [split $body ,] {
        if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $pair -> group value]} {
          fail "activity set $name has $pair, not group=value"
        }
        if {$group ni $tree_names && $group ne "read"} {
          fail "activity set $name names $group, which is neither a tree nor read"
        }
        check_number $value
        dict set values $group $value
      }
      foreach group $tree_names {
        if {![dict exists $values $group]} {
          fail "activity set $name gives no activity for the tree $group"
        }
      }
      if {$name in $set_names} {
        fail "activity set $name is given twice"
      }
      lappend set_names $name
      set activity_set($name) $values
    }
  } else {
    if {[llength $tree_names] != 1} {
      fail "IR_DATA_ACTIVITY serves a single tree, and IR_TREES names [llength $tree_names]"
    }
    foreach value [parameter IR_DATA_ACTIVITY 0.445] {
      check_number $value
      lappend set_names $value
      set activity_set($value) [dict create [lindex $tree_names 0] $value]
    }
  }
  set split_sets [parameter IR_SPLIT ""]
  set rails_set [parameter IR_RAILS ""]
  foreach name [concat $split_sets $rails_set] {
    if {$name ni $set_names} {
      fail "IR_SPLIT or IR_RAILS names $name, which is not an activity set"
    }
  }
  set probe_names [parameter IR_PROBES ""]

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
  # takes its tree's activity, and the trees must reach the macros' wd_in pins.
  set all_registers [all_registers -cells]
  array set register_names {}
  foreach cell $all_registers {
    set register_names([get_full_name $cell]) 1
  }
  array set seen {}
  foreach tree $tree_names {
    set pattern [dict get $trees $tree]
    set registers {}
    foreach cell $all_registers {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend registers $cell
      }
    }
    if {[llength $registers] == 0} {
      fail "no $pattern register in $::env(DEF)"
    }
    set tree_cells($tree) $registers
    set tree_nets($tree) {}
    set wd_pins 0
    set other_loads 0
    set frontier {}
    foreach cell $registers {
      lappend frontier {*}[output_nets $cell]
    }
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        if {[info exists seen([get_full_name $net])]} continue
        set seen([get_full_name $net]) $tree
        lappend tree_nets($tree) $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          set master [get_lib_cells -of_objects $cell]
          if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            lappend tree_cells($tree) $cell
            lappend next {*}[output_nets $cell]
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
      fail "the write-data trees of $pattern reach no wd_in pin"
    }
    set tree_pins($tree) [net_pins $tree_nets($tree)]
    set label [expr {$sets_given ? "write-data trees $tree ($pattern)" : "write-data trees"}]
    puts [format "%s: %d registers, %d cells, %d nets, %d wd_in pins, %d other loads" \
      $label [llength $registers] [llength $tree_cells($tree)] [llength $tree_nets($tree)] $wd_pins $other_loads]
  }

  set macros [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
  if {[llength $macros] == 0} {
    fail "no fakeram7_64x256 macro in $::env(DEF)"
  }

  # read path
  # From the macros' rd_out pins forward through every cell that is not a register, and
  # through the D pins of the read-data register and of the R output queue's registers,
  # up to the axi_rdata ports. Other register inputs end it, so the scan path does not
  # carry it on.
  set read_nets {}
  set read_cells {}
  set frontier {}
  foreach cell $macros {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[string match {rd_out*} [get_property $pin lib_pin_name]]} {
        lappend frontier [get_nets -quiet -of_objects $pin]
      }
    }
  }
  set read_sources [llength $frontier]
  set data_beat_pins 0
  set queue_pins 0
  set other_register_pins 0
  array set read_ports {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq ""} continue
      set name [get_full_name $net]
      if {[info exists seen($name)]} {
        if {$seen($name) ne "read"} {
          fail "the read path meets the write-data tree $seen($name) on $name"
        }
        continue
      }
      set seen($name) read
      lappend read_nets $net
      foreach port [get_ports -quiet -of_objects $net] {
        set read_ports([get_full_name $port]) 1
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[info exists register_names($cell_name)]} {
          if {[get_property $pin lib_pin_name] ne "D"} {
            incr other_register_pins
            continue
          }
          if {[string match u_buffer.data_beat* $cell_name]} {
            incr data_beat_pins
          } elseif {[string match u_buffer.u_r_queue.* $cell_name]} {
            incr queue_pins
          } else {
            incr other_register_pins
            continue
          }
        } elseif {[get_name [get_lib_cells -of_objects $cell]] eq "fakeram7_64x256"} {
          incr other_register_pins
          continue
        }
        if {![info exists read_cell_seen($cell_name)]} {
          set read_cell_seen($cell_name) 1
          lappend read_cells $cell
          lappend next {*}[output_nets $cell]
        }
      }
      if {[llength $read_nets] > 200000} {
        fail "the read path runs past 200000 nets"
      }
    }
    set frontier $next
  }
  set rdata_ports [llength [array names read_ports axi_rdata*]]
  puts [format "read path: %d rd_out nets, %d cells, %d nets, %d data_beat D pins, %d R queue D pins, %d axi_rdata ports, %d other ports, %d other register inputs" \
    $read_sources [llength $read_cells] [llength $read_nets] $data_beat_pins $queue_pins $rdata_ports \
    [expr {[array size read_ports] - $rdata_ports}] $other_register_pins]
  if {$read_sources == 0 || $data_beat_pins != 256 || $rdata_ports != 256 || [array size read_ports] != $rdata_ports} {
    fail "the read path does not run from rd_out through 256 data_beat registers to the 256 axi_rdata ports alone"
  }
  # The timer takes no activity on the nets that the macros drive, so only the pins after
  # the first gate are checked for the read activity.
  set read_pins [net_pins $read_nets]
  set read_checked [net_pins [lrange $read_nets $read_sources end]]
  puts [format "read path: %d pins, %d of them on the rd_out nets" [llength $read_pins] \
    [expr {[llength $read_pins] - [llength $read_checked]}]]
  set stream [open $::env(OUT_DIR)/read_nets.txt w]
  foreach net $read_nets {
    puts $stream [get_full_name $net]
  }
  close $stream

  # clock network
  # From each clock's source port through buffers, inverters and clock gates, up to the
  # clock pins of the registers and macros. The clock root is the first buffer of clk.
  set clock_cells {}
  set clock_nets {}
  set root_candidates {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the source [get_full_name $source] of clock [get_name $clock] is not a connected port"
      }
      set frontier [get_nets [[$bterm getNet] getName]]
      set first 1
      while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
          if {$net eq "" || [info exists clock_net_seen([get_full_name $net])]} continue
          set clock_net_seen([get_full_name $net]) 1
          lappend clock_nets $net
          foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master_name [get_name [get_lib_cells -of_objects $cell]]
            if {[is_buffering $cell] || [string match ICG* $master_name]} {
              if {[info exists clock_cell_seen([get_full_name $cell])]} continue
              set clock_cell_seen([get_full_name $cell]) 1
              lappend clock_cells $cell
              if {$first && [get_name $clock] eq "clk" && [is_buffering $cell]} {
                lappend root_candidates $cell
              }
              lappend next {*}[output_nets $cell]
            }
          }
        }
        set frontier $next
        set first 0
      }
    }
  }
  set gates {}
  set gated_nets {}
  foreach cell $clock_cells {
    set name [get_full_name $cell]
    if {![string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} continue
    foreach pattern $gate_patterns {
      if {[string match $pattern $name]} {
        lappend gates $cell
        break
      }
    }
  }
  set frontier {}
  foreach cell $gates {
    lappend frontier {*}[output_nets $cell]
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[info exists gated_net([get_full_name $net])]} continue
      set gated_net([get_full_name $net]) 1
      lappend gated_nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_buffering $cell]} {
          lappend next {*}[output_nets $cell]
        }
      }
    }
    set frontier $next
  }
  if {$sets_given && [llength $gates] == 0} {
    fail "no clock gate matches IR_GATES"
  }
  if {[llength $root_candidates] != 1} {
    fail "the clk port drives [llength $root_candidates] buffers, not one"
  }
  set clock_root [lindex $root_candidates 0]
  set root_db [sta::sta_to_db_inst $clock_root]
  lassign [$root_db getLocation] root_x root_y
  puts [format "clock network: %d buffers, inverters and gates, %d nets, root %s (%s) at (%.2f, %.2f)" \
    [llength $clock_cells] [llength $clock_nets] [get_full_name $clock_root] [get_name [get_lib_cells -of_objects $clock_root]] \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

  # piece of each instance
  # A cell belongs to exactly one piece, the first of trees, read path and clock network
  # that holds it, and otherwise to the rest, macros included.
  array set piece_of {}
  foreach tree $tree_names {
    foreach cell $tree_cells($tree) {
      set piece_of([[sta::sta_to_db_inst $cell] getName]) $tree
    }
  }
  foreach cell $read_cells {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![info exists piece_of($name)]} {
      set piece_of($name) read
    }
  }
  foreach cell $clock_cells {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![info exists piece_of($name)]} {
      set piece_of($name) clock
    }
  }
  set pieces [concat $tree_names read clock other]
  set powered {}
  set stream [open $::env(OUT_DIR)/pieces.tsv w]
  puts $stream "instance\tmaster\tpiece"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend powered [$inst getName]
    if {![info exists piece_of([$inst getName])]} {
      set piece_of([$inst getName]) other
    }
    puts $stream "[$inst getName]\t[[$inst getMaster] getName]\t$piece_of([$inst getName])"
  }
  close $stream

  # global activity
  # A global activity in the timer overrides every activity set on a pin, so the global
  # value is set pin by pin on every other net instead. Clock nets keep the clock's.
  set other_pins {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {$name in {VDD VSS} || ([info exists seen($name)] && $seen($name) ne "read")} continue
    if {([info exists seen($name)] || [info exists gated_net($name)]) && $sets_given} continue
    lappend other_pins {*}[get_pins -quiet -of_objects $net]
  }
  set_power_activity -pins $other_pins -activity $global_activity
  puts [format "global activity %s on %d pins" $global_activity [llength $other_pins]]

  # gated clocks of the data paths
  # The timer gives the clock's own activity only to the nets before the clock gates. With
  # activity sets, the trees after the gates that the write, read and bank accesses open
  # take two transitions a cycle, as when they open in every cycle.
  set gate_checked {}
  if {$sets_given} {
    set gate_pins [net_pins $gated_nets]
    set_power_activity -pins $gate_pins -activity $gate_activity
    lappend gate_checked $gate_pins $gate_activity
    puts [format "gated clock activity %s on %d pins of %d nets after %d gates" $gate_activity \
      [llength $gate_pins] [llength $gated_nets] [llength $gates]]
  }

  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  array set wanted {}
  foreach name [concat $probe_names [list [$root_db getName]]] {
    if {[$block findInst $name] eq "NULL"} {
      fail "probe $name is not an instance of $::env(DEF)"
    }
    set wanted($name) 1
  }

  # one analysis for each activity set
  set results {}
  foreach set_name $set_names {
    set values $activity_set($set_name)
    set read_activity [expr {[dict exists $values read] ? [dict get $values read] : $global_activity}]
    set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
    set checked {}
    foreach tree $tree_names {
      set activity [dict get $values $tree]
      set_power_activity -pins $tree_pins($tree) -activity $activity
      lappend checked [expr {$sets_given ? $tree_pins($tree) : [lindex $tree_pins($tree) 0]}] $activity
    }
    if {$sets_given} {
      set_power_activity -pins $read_pins -activity $read_activity
      lappend checked $read_checked $read_activity
      if {$set_name eq [lindex $set_names 0]} {
        lappend checked {*}$gate_checked
      }
    }
    foreach {probes activity} $checked {
      set density [expr {$activity / $period}]
      foreach probe $probes {
        if {[catch {get_property $probe activity} annotated] || abs([lindex $annotated 0] - $density) > 1e-6 * ($density + 1)} {
          fail "the timer reads the activity of [get_full_name $probe] as $annotated, not $density per second"
        }
      }
    }

    # power, with the specification's fixed power added to each macro
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set macro_power [cells_power $macros]
    set cell_power [expr {$total - $macro_power}]
    set tree_power 0.0
    foreach tree $tree_names {
      set power_of($tree) [cells_power $tree_cells($tree)]
      set tree_power [expr {$tree_power + $power_of($tree)}]
    }
    set read_power [cells_power $read_cells]
    if {!($cell_power > 0) || !($tree_power > 0)} {
      fail "power reads [format %.3g $cell_power] W in the standard cells and [format %.3g $tree_power] W in the trees"
    }
    array unset power
    array unset timer
    foreach name $powered {
      set timer($name) [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
      set power($name) $timer($name)
    }
    foreach cell $macros {
      set name [[sta::sta_to_db_inst $cell] getName]
      set power($name) [expr {$power($name) + $macro_fixed_mw * 1e-3}]
    }
    set macro_total [expr {$macro_power + [llength $macros] * $macro_fixed_mw * 1e-3}]
    set sum 0.0
    foreach name [array names power] {
      set sum [expr {$sum + $power($name)}]
    }
    if {abs($sum - $cell_power - $macro_total) > 1e-3 * ($cell_power + $macro_total)} {
      fail [format "the instances draw %.3f mW together, and the design %.3f mW" [expr {$sum * 1e3}] \
        [expr {($cell_power + $macro_total) * 1e3}]]
    }
    set stream [open $::env(OUT_DIR)/power_$set_name.tsv w]
    puts $stream "instance\tpiece\tpower_uw"
    foreach name $powered {
      puts $stream [format "%s\t%s\t%.4f" $name $piece_of($name) [expr {$power($name) * 1e6}]]
    }
    close $stream
    foreach piece $pieces {
      set piece_power($piece) 0.0
    }
    foreach name [array names power] {
      set piece_power($piece_of($name)) [expr {$piece_power($piece_of($name)) + $power($name)}]
    }
    set label [expr {$sets_given ? "set $set_name" : "activity $set_name"}]
    if {$sets_given} {
      set given {}
      foreach tree $tree_names {
        lappend given "$tree [dict get $values $tree]"
      }
      puts [format "%s: %s, read %s, global %s" $label [join $given ", "] $read_activity $global_activity]
      set shares {}
      foreach piece $pieces {
        lappend shares [format "%s %.2f" $piece [expr {$piece_power($piece) * 1e3}]]
      }
      puts [format "%s: standard cells %.2f mW (clock group %.2f mW), macros %.2f mW, total %.2f mW; by piece (mW) %s" \
        $label [expr {$cell_power * 1e3}] [expr {[lindex $groups 15] * 1e3}] [expr {$macro_total * 1e3}] \
        [expr {($cell_power + $macro_total) * 1e3}] [join $shares ", "]]
    } else {
      puts [format "activity %s: standard cells %.2f mW (clock %.2f mW, write-data trees %.2f mW), macros %.2f mW, total %.2f mW" \
        $set_name [expr {$cell_power * 1e3}] [expr {[lindex $groups 15] * 1e3}] [expr {$tree_power * 1e3}] \
        [expr {$macro_total * 1e3}] [expr {($cell_power + $macro_total) * 1e3}]]
    }
    report_power > $::env(OUT_DIR)/power_$set_name.rpt

    # static drop from the M9 pins
    set files [solve_grid $set_name power timer ""]
    foreach net_name {VDD VSS} file $files {
      lassign [read_voltages $file $net_name $supply wanted] worst place nodes drops
      lassign $place layer x y instance
      set line [format "%s %s: worst drop %.2f mV, %.2f%% of %.2f V, at (%.1f, %.1f) on %s, %s, of %d pins" \
        $net_name $label [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] $supply $x $y $layer $instance $nodes]
      puts $line
      lappend results $line
      set worst_of($net_name) [list $instance $worst]
      foreach {name drop} $drops {
        puts [format "probe %s %s: %s %.2f mV" $net_name $label $name [expr {$drop * 1e3}]]
      }
    }

    # split of the worst points
    # The grid is linear, so each piece is solved with its own cells' power alone, the
    # rest at none, and the pieces add up to the whole.
    if {$set_name in $split_sets} {
      array unset part
      foreach piece $pieces {
        set files [solve_grid ${set_name}_$piece power timer $piece]
        foreach net_name {VDD VSS} file $files {
          array unset at_worst
          set at_worst([lindex $worst_of($net_name) 0]) 1
          foreach name [array names wanted] {
            set at_worst($name) 1
          }
          lassign [read_voltages $file $net_name $supply at_worst] worst place nodes drops
          foreach {name drop} $drops {
            set part($net_name,$name,$piece) $drop
          }
          file delete $file
        }
      }
      foreach net_name {VDD VSS} {
        lassign $worst_of($net_name) instance whole
        foreach name [lsort -unique [concat [list $instance] [array names wanted]]] {
          set shares {}
          set sum 0.0
          foreach piece $pieces {
            set drop $part($net_name,$name,$piece)
            set sum [expr {$sum + $drop}]
            lappend shares [format "%s %.2f" $piece [expr {$drop * 1e3}]]
          }
          set where [expr {$name eq $instance ? "worst" : "probe"}]
          puts [format "SPLIT %s %s, %s %s: %s; sum %.2f mV" $net_name $label $where $name [join $shares ", "] [expr {$sum * 1e3}]]
          if {$name eq $instance && abs($sum - $whole) > max(2e-5, 5e-3 * $whole)} {
            fail [format "the pieces of %s at %s add up to %.3f mV, and the whole is %.3f mV" $net_name $name \
              [expr {$sum * 1e3}] [expr {$whole * 1e3}]]
          }
        }
      }
    }

    if {$set_name eq $rails_set} {
      array set rails_power [array get power]
    }
  }

  # rails fed from one end
  # Each M2 rail segment is fed by the via stacks down from the M9 straps of its net. An
  # end of a segment counts as fed from one side when it runs more than half the stack
  # pitch past its last stack, since its end then drops more than the middle of a span
  # between two stacks.
  if {$rails_set ne ""} {
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set segments {}
      array unset stacks
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
              set via [$wire getTechVia]
            }
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
              set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
              lappend stacks($y) [expr {([$wire xMin] + [$wire xMax]) / 2}]
            }
          } elseif {[[$wire getTechLayer] getName] eq "M2" && [$wire getWireShapeType] eq "FOLLOWPIN"} {
            lappend segments [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
          }
        }
      }
      set gaps {}
      foreach y [array names stacks] {
        set stacks($y) [lsort -integer -unique $stacks($y)]
        foreach a [lrange $stacks($y) 0 end-1] b [lrange $stacks($y) 1 end] {
          lappend gaps [expr {$b - $a}]
        }
      }
      if {[llength $segments] == 0 || [llength $gaps] == 0} {
        fail "$net_name has [llength $segments] M2 rails and no two stacks on one"
      }
      set pitch [lindex [lsort -integer $gaps] [expr {[llength $gaps] / 2}]]
      set limit [expr {$pitch / 2}]
      set rail_ends($net_name) {}
      set floating 0
      foreach segment $segments {
        lassign $segment x0 x1 y
        set fed {}
        if {[info exists stacks($y)]} {
          foreach x $stacks($y) {
            if {$x >= $x0 && $x <= $x1} {
              lappend fed $x
            }
          }
        }
        if {[llength $fed] == 0} {
          incr floating
          lappend rail_ends($net_name) [list $y both $x0 $x1 [expr {$x1 - $x0}]]
          continue
        }
        if {[lindex $fed 0] - $x0 > $limit} {
          lappend rail_ends($net_name) [list $y west $x0 [lindex $fed 0] [expr {[lindex $fed 0] - $x0}]]
        }
        if {$x1 - [lindex $fed end] > $limit} {
          lappend rail_ends($net_name) [list $y east [lindex $fed end] $x1 [expr {$x1 - [lindex $fed end]}]]
        }
        set rail_fed($net_name,$y) [list $x0 $x1 $fed]
      }
      puts [format "rails %s: %d M2 segments, stack pitch %.2f um, %d ends fed from one side (over %.2f um), %d segments without a stack" \
        $net_name [llength $segments] [ord::dbu_to_microns $pitch] [llength $rail_ends($net_name)] \
        [ord::dbu_to_microns $limit] $floating]
    }

    # cells by the rail each edge touches
    array unset by_rail
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![info exists rails_power($name)] || [[$inst getMaster] getType] ne "CORE"} continue
      set box [$inst getBBox]
      foreach y [list [$box yMin] [$box yMax]] {
        lappend by_rail($y) [list [$box xMin] [$box xMax] $name]
      }
    }

    # ends gathered by piece: rails of one net with the same ends and side
    set stream [open $::env(OUT_DIR)/rail_ends_$rails_set.tsv w]
    puts $stream "net\tside\tx_from_um\tx_to_um\ty_first_um\ty_last_um\trails\tlongest_um\tcells\t[join $pieces \t]\ttop_cells"
    set cell_stream [open $::env(OUT_DIR)/rail_end_cells_$rails_set.tsv w]
    puts $cell_stream "net\tside\ty_um\tinstance\tmaster\tpiece\tx_um\tpower_uw"
    foreach net_name {VDD VSS} {
      array unset end_group
      foreach end $rail_ends($net_name) {
        lassign $end y side from to length
        lappend end_group([format %.1f,%.1f,%s [ord::dbu_to_microns $from] [ord::dbu_to_microns $to] $side]) $end
      }
      foreach key [lsort [array names end_group]] {
        set ends $end_group($key)
        set ys {}
        set longest 0
        foreach piece $pieces {
          set share($piece) 0.0
        }
        set cells {}
        foreach end $ends {
          lassign $end y side from to length
          lappend ys $y
          set longest [expr {max($longest, $length)}]
          if {![info exists by_rail($y)]} continue
          foreach item $by_rail($y) {
            lassign $item cx0 cx1 name
            if {$cx1 <= $from || $cx0 >= $to} continue
            set share($piece_of($name)) [expr {$share($piece_of($name)) + $rails_power($name)}]
            lappend cells [list $name $rails_power($name)]
            set master [[[$block findInst $name] getMaster] getName]
            puts $cell_stream [format "%s\t%s\t%.3f\t%s\t%s\t%s\t%.3f\t%.3f" $net_name $side \
              [ord::dbu_to_microns $y] $name $master $piece_of($name) [ord::dbu_to_microns [expr {($cx0 + $cx1) / 2}]] \
              [expr {$rails_power($name) * 1e6}]]
          }
        }
        set ys [lsort -integer $ys]
        set top {}
        foreach item [lrange [lsort -real -decreasing -index 1 $cells] 0 2] {
          lassign $item name value
          lappend top [format "%s %s %.1f uW" $name $piece_of($name) [expr {$value * 1e6}]]
        }
        set shares {}
        foreach piece $pieces {
          lappend shares [format "%.1f" [expr {$share($piece) * 1e6}]]
        }
        lassign [lindex $ends 0] y side from to
        puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.2f\t%d\t%s\t%s" $net_name $side \
          [ord::dbu_to_microns $from] [ord::dbu_to_microns $to] [ord::dbu_to_microns [lindex $ys 0]] \
          [ord::dbu_to_microns [lindex $ys end]] [llength $ends] [ord::dbu_to_microns $longest] [llength $cells] \
          [join $shares \t] [join $top "; "]]
      }
    }
    close $stream
    close $cell_stream

    # the clock root's own rails
    set box [$root_db getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach y [list [$box yMin] [$box yMax]] {
      foreach net_name {VDD VSS} {
        if {![info exists rail_fed($net_name,$y)]} continue
        lassign $rail_fed($net_name,$y) x0 x1 fed
        set west {}
        set east {}
        foreach x $fed {
          if {$x <= $center} { lappend west $x } else { lappend east $x }
        }
        set west_text [expr {[llength $west] ? [format "%.2f um to the west" [ord::dbu_to_microns [expr {$center - [lindex $west end]}]]] : "none to the west"}]
        set east_text [expr {[llength $east] ? [format "%.2f um to the east" [ord::dbu_to_microns [expr {[lindex $east 0] - $center}]]] : "none to the east"}]
        puts [format "clock root %s: %s rail at y %.3f from %.2f to %.2f um, nearest stacks %s and %s, %.1f uW" \
          [$root_db getName] $net_name [ord::dbu_to_microns $y] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
          $west_text $east_text [expr {$rails_power([$root_db getName]) * 1e6}]]
      }
    }
  }

  puts "global activity $global_activity, [expr {$sets_given ? "sets [join $set_names {, }]" : "data activity [join $set_names {, }]"}]"
  foreach line $results {
    puts "RESULT $line"
  }
} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
