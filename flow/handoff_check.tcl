# the hand-off views read back in OpenROAD, against the layout they came from
set design $::env(DESIGN_NAME)
set stem $::env(VIEW_STEM)
set views $::env(HANDOFF_DIR)
set faults {}
set mode $::env(MODEL_MODE)
set report [open $::env(RESULTS_DIR)/check_$mode.rpt w]

proc fault {text} {
  global faults
  lappend faults $text
}

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# pins and die as placed
set placed [dict create]
set placed_type [dict create]
set placed_direction [dict create]
set stream [open $::env(PIN_TABLE)]
foreach line [split [read -nonewline $stream] \n] {
  if {[lindex $line 0] eq "die"} {
    lassign $line - die_x0 die_y0 die_x1 die_y1 units
  } else {
    lassign $line - name type direction layer x0 y0 x1 y1
    dict lappend placed $name [list $layer $x0 $y0 $x1 $y1]
    dict set placed_type $name $type
    dict set placed_direction $name $direction
  }
}
close $stream

# abstract
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/$stem.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$stem.lef has no macro $design"
}
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
if {$lef_units != $units} {
  error "the LEF is in $lef_units units a micron and the layout in $units"
}
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set die_width [expr {($die_x1 - $die_x0) / double($units)}]
set die_height [expr {($die_y1 - $die_y0) / double($units)}]
note [format "abstract: %s, %.3f by %.3f um, die %.3f by %.3f um" [$master getType] $width $height $die_width $die_height]
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
  fault "the abstract is not the size of the die"
}

proc edge_of {x0 y0 x1 y1} {
  global die_x0 die_y0 die_x1 die_y1
  if {$x0 == $die_x0} {
    return west
  } elseif {$x1 == $die_x1} {
    return east
  } elseif {$y1 == $die_y1} {
    return north
  } elseif {$y0 == $die_y0} {
    return south
  }
  return inside
}

set edges [dict create]
set supply_shapes [dict create]
set abstract_pins {}
set signal_names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend abstract_pins $name
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $placed $name]} {
    fault "pin $name is in the abstract but not in the layout"
    continue
  }
  if {[lsort $shapes] ne [lsort [dict get $placed $name]]} {
    fault "pin $name differs from the layout: [lsort $shapes] against [lsort [dict get $placed $name]]"
  }
  set type [$mterm getSigType]
  if {$type ne [dict get $placed_type $name]} {
    fault "pin $name is $type in the abstract and [dict get $placed_type $name] in the layout"
  }
  if {[$mterm getIoType] ne [dict get $placed_direction $name]} {
    fault "pin $name is [$mterm getIoType] in the abstract and [dict get $placed_direction $name] in the layout"
  }
  if {$type in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} {
        fault "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
    dict set supply_shapes $name [llength $shapes]
    continue
  }
  lappend signal_names $name
  set sides [lsort -unique [lmap shape $shapes {edge_of {*}[lrange $shape 1 end]}]]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {[llength $sides] != 1 || $sides eq "inside"} {
    fault "pin $name is not on one edge of the die ($sides)"
  }
  dict incr edges "$sides $layers"
}
foreach name [dict keys $placed] {
  if {$name ni $abstract_pins} {
    fault "pin $name of the layout is missing from the abstract"
  }
}
note [format "%-8s %-6s %5s" edge layer pins]
set signal_pins 0
foreach side {west east north south inside} {
  dict for {key count} $edges {
    if {[lindex $key 0] eq $side} {
      note [format "%-8s %-6s %5d" {*}$key $count]
      incr signal_pins $count
    }
  }
}
note "signal pins: $signal_pins"
foreach net {VDD VSS} {
  if {![dict exists $supply_shapes $net]} {
    fault "the abstract has no $net pin"
  } else {
    note "$net: [dict get $supply_shapes $net] shapes on M9"
  }
}

# Every routing layer that the block uses must be blocked over the whole die.
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
    lappend blocked $layer
  }
}
note "obstructed over the die: [lsort -unique $blocked]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    fault "$layer is not obstructed over the die"
  }
}

# The timing models of one mode, one corner each. The top links to the first model's cell,
# whose arcs are all that the other corners are timed on, and the two modes' models have
# different arcs, so each mode is checked in a session of its own.
set corners $::env(MODEL_CORNERS)
define_corners {*}[string tolower $corners]
foreach corner $corners {
  set library ${stem}_${corner}_$mode
  read_liberty -corner [string tolower $corner] $views/$library.lib
  set cell [[sta::find_liberty $library] find_liberty_cell $design]
  if {$cell eq "NULL"} {
    error "$library.lib has no cell $design"
  }
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish
  note "$library.lib: [llength $bits] signal pins"
  if {[lsort $bits] ne [lsort $signal_names]} {
    fault "the pins of $library.lib differ from the abstract's"
  }
}

# a top level with the block alone, so that the model is timed as the integration will time it
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set base $name
  set index {}
  regexp {^(.+)\[([0-9]+)\]$} $name -> base index
  dict set directions $base [string tolower [$mterm getIoType]]
  dict lappend buses $base $index
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range {}
  if {[lindex $indices 0] ne ""} {
    set high [tcl::mathfunc::max {*}$indices]
    if {[llength $indices] != $high + 1} {
      error "bus $base of the abstract has gaps"
    }
    set range "\[$high:0\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
set top $::env(RESULTS_DIR)/${design}_top_$mode.v
set stream [open $top w]
puts $stream "module ${design}_top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_$design ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top
link_design ${design}_top

# The clocks, their uncertainty and the port load are those of the mode's constraints, with
# no driving cell, as in the model's own session, so that each port's arrival and slack can
# be set beside the block's. Each port gets the arrival that it had there. The periods
# come from the grade's table, so the part of the file ahead of its first clock is run in
# an interpreter of its own.
set stream [open $views/${stem}_$mode.sdc]
set text [read $stream]
close $stream
set first_clock [string first create_clock $text]
if {$first_clock < 0} {
  error "${stem}_$mode.sdc creates no clock"
}
set periods [interp create -safe]
if {[catch {$periods eval [string range $text 0 $first_clock-1]} message]} {
  error "${stem}_$mode.sdc cannot be read up to its first clock: $message"
}
foreach name {clk_period reg_clk_period} {
  if {[catch {$periods eval [list set $name]} $name] || ![string is double -strict [set $name]]} {
    error "${stem}_$mode.sdc sets no $name"
  }
}
interp delete $periods
source $::env(CONSTRAINTS_DIR)/${design}_clocks.tcl
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]
set clock_output axi_rvalid
set_output_delay -clock clk 0 [get_ports $clock_output]

note [format "%-6s %-6s %-16s %-6s %12s %12s %12s" corner mode port check block model difference]
set delays {}
foreach corner $corners {
  # The top derates every cell as the block's constraints do, the block's own included:
  # the model's output arcs carry no derate, while its checks already hold the block's.
  set aging [expr {$corner eq "FF" ? 0.0 : 0.04}]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay [expr {1.05 + $aging}]
  set stream [open $::env(RESULTS_DIR)/model_${corner}_$mode.ports.rpt]
  set samples [split [read -nonewline $stream] \n]
  close $stream
  if {[llength $samples] == 0} {
    error "model_${corner}_$mode.ports.rpt names no port"
  }
  foreach sample $samples {
    lassign $sample side direction port clock arrival slack
    set object [get_ports $port]
    if {$direction eq "from"} {
      set_input_delay -clock $clock -$side $arrival $object
    } else {
      set_output_delay -clock $clock -$side 0 $object
    }
  }
  foreach sample $samples {
    lassign $sample side direction port clock arrival slack
    set path [lindex [find_timing_paths -path_delay $side -$direction [get_ports $port] -corner [string tolower $corner]] 0]
    if {$path eq ""} {
      fault "$corner $mode: ${stem}_${corner}_$mode.lib times no path $direction $port"
      continue
    }
    if {$direction eq "from"} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set block $slack
      set model [get_property $path slack]
    } else {
      set check [expr {$side eq "max" ? "late" : "early"}]
      set block $arrival
      set model [get_property [lindex [get_property $path points] end] arrival]
    }
    set difference [expr {$model - $block}]
    note [format "%-6s %-6s %-16s %-6s %12.1f %12.1f %+12.1f" $corner $mode $port $check $block $model $difference]
    if {abs($difference) > $::env(MODEL_TOLERANCE)} {
      fault "$corner $mode $check at $port: the model differs from the block by [format %.1f $difference] ps"
    }
  }

  set path [lindex [find_timing_paths -path_delay max -to [get_ports $clock_output] -corner [string tolower $corner]] 0]
  if {$path eq ""} {
    fault "$corner $mode: ${stem}_${corner}_$mode.lib times no path to $clock_output"
    continue
  }
  dict set delays $corner [get_property [lindex [get_property $path points] end] arrival]
}

# Corners are listed slowest first, so each model's clock-to-output must be shorter than the
# one before. A fast model written with the slow corner also loaded would fail here.
note "$mode clock-to-output at $clock_output: [join [lmap {corner delay} $delays {format "%s %.1f ps" $corner $delay}] {, }]"
set previous {}
dict for {corner delay} $delays {
  if {$previous ne "" && $delay >= [dict get $delays $previous]} {
    fault "$mode clock-to-output at $clock_output is [format %.1f $delay] ps at $corner, not below [format %.1f [dict get $delays $previous]] ps at $previous"
  }
  set previous $corner
}

foreach text $faults {
  note "FAULT $text"
}
close $report
if {[llength $faults]} {
  error "[llength $faults] faults in the hand-off views, see $::env(RESULTS_DIR)/check_$mode.rpt"
}
puts "hand-off views: abstract, $mode timing models at [join $corners {, }] and their pins agree with the layout"
