proc fail {message} {
  puts "FAIL check-clock-slew: $message"
  exit 1
}

# inputs, from the environment
foreach name {NETLIST SPEF MODE_SDC DESIGN_NAME LIB_DIR CLOCKS LIMIT_PS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit $::env(LIMIT_PS)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "LIMIT_PS $limit is not a slew in ps"
}
set report $::env(REPORT)
foreach name {NETLIST SPEF MODE_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "no [string map {NETLIST netlist SPEF SPEF MODE_SDC constraints} $name] at $::env($name)"
  }
}

# slow corner libraries, as the flow picks them
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set libraries {}
foreach flavour $flavours {
  lappend libraries {*}[lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]]
}
if {[llength $libraries] != 5 * [llength $flavours]} {
  fail "found [llength $libraries] SS Liberty files in $::env(LIB_DIR), expected [expr {5 * [llength $flavours]}]; run make kit"
}
lappend libraries $::env(LIB_DIR)/$macro_master.lib

# The kit's SIMPLE libraries time some arcs from output pins, which the timer drops,
# and fill and tap cells have no Liberty cell. A clock pin on a cell without one
# stops the walk below.
suppress_msg 1212 198
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the libraries' time unit is not 1 ps"
}

# design, parasitics and the functional constraints
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $::env(DESIGN_NAME)} message]} {
  fail "cannot link $::env(DESIGN_NAME) from $::env(NETLIST): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF): $message"
}
set ::env(SIGNOFF_CORNER) SS
unset -nocomplain ::env(SIGNOFF_ROLE)
if {[catch {read_sdc $::env(MODE_SDC)} message]} {
  fail "cannot read $::env(MODE_SDC): $message"
}
set_propagated_clock [all_clocks]

# sources of the clocks
set sources {}
foreach name $::env(CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "the constraints define no clock $name"
  }
  set ports [get_property $clock sources]
  if {[llength $ports] != 1 || [get_ports -quiet [get_full_name $ports]] eq ""} {
    fail "clock $name has no single port as its source"
  }
  lappend sources $ports
}

# Walk the clock network from the ports. A buffer, an inverter or a clock gate
# entered at its clock pin is passed; so is any other cell whose output the timer
# marks as a clock, so that a clock mux can't end the walk unseen.
set kinds [dict create]
set nets [dict create]
set queue {}
foreach port $sources {
  dict set kinds [get_full_name $port] port
  lappend queue [list [get_full_name $port] [get_nets -quiet [get_full_name $port]]]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry driver net
  if {$net eq ""} continue
  set net_name [get_full_name $net]
  if {[dict exists $nets $net_name]} continue
  dict set nets $net_name $driver

  foreach port [get_ports -quiet -of_objects $net] {
    if {![dict exists $kinds [get_full_name $port]]} {
      dict set kinds [get_full_name $port] "output port"
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[dict exists $kinds $name]} continue
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -quiet -of_objects $cell]
    if {$master eq ""} {
      fail "$name on clock net $net_name belongs to [get_property $cell ref_name], which has no Liberty cell"
    }
    if {[get_property $pin direction] ne "input"} {
      dict set kinds $name other
      continue
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[get_property $master is_memory]} {
      set kind [expr {[get_property $pin is_register_clock] ? "sram clock" : "sram other"}]
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set kind buffer
    } elseif {[string match ICG* [get_property $master name]] && [get_property $pin lib_pin_name] eq "CLK"} {
      set kind gate
    } else {
      set kind other
      foreach output $outputs {
        if {[sta::is_clock $output]} {
          set kind "other cell"
        }
      }
    }
    dict set kinds $name $kind
    if {$kind in {buffer gate "other cell"}} {
      foreach output $outputs {
        dict set kinds [get_full_name $output] "$kind output"
        lappend queue [list [get_full_name $output] [get_nets -quiet -of_objects $output]]
      }
    }
  }
}

# every pin that the timer counts as a clock pin must be on the walk
set missed {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![dict exists $kinds [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  fail "the walk missed [llength $missed] pins that the timer puts on a clock network: [lrange [lsort $missed] 0 4]"
}

# the walk must have reached every flip-flop, memory and clock gate
set counts [dict create]
dict for {name kind} $kinds {
  dict incr counts $kind
}
foreach kind {port buffer "buffer output" gate "gate output" register "sram clock" "sram other" other "other cell" "other cell output" "output port"} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
  }
}
set flops 0
set memories 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    incr memories
  } else {
    incr flops
  }
}
# spare clock gates have their clock pin tied low until a fix takes one
set gates [llength [lsearch -all -inline -not [lmap cell [get_cells -quiet -filter "ref_name =~ ICG*"] {get_full_name $cell}] spare_*]]
if {[dict get $counts register] < $flops || $flops == 0} {
  fail "the walk reached [dict get $counts register] register clock pins, the netlist has $flops flip-flops"
}
if {[dict get $counts "sram clock"] < $memories || $memories == 0} {
  fail "the walk reached [dict get $counts "sram clock"] SRAM clock pins, the netlist has $memories SRAMs"
}
if {[dict get $counts "gate output"] < $gates || $gates == 0} {
  fail "the walk reached [dict get $counts "gate output"] clock gate outputs, the netlist has $gates clock gates"
}

# Every clock net must carry parasitics from the SPEF, else it is timed with pin loads
# alone. The timer lists the drivers of nets without them, then those of nets with
# some loads left out, each followed by its loads. The list escapes the brackets
# in names, so backslashes are dropped on both sides.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set drivers [dict create]
set listed 0
set expected 0
set heads 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
    incr heads
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    dict set drivers [string map {\\ {}} $pin] 1
    incr listed
  } elseif {[regexp {^  \S+$} $line] && $heads == 2} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "cannot read the parasitic annotation report: $line"
  }
}
if {$heads != 2 || $listed != $expected} {
  fail "cannot read the parasitic annotation report ($heads sections, $listed of $expected drivers)"
}
set bare {}
dict for {net_name driver} $nets {
  if {[dict exists $drivers [string map {\\ {}} $driver]]} {
    lappend bare $net_name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] of [dict size $nets] clock nets without parasitics in $::env(SPEF): [lrange [lsort $bare] 0 9]"
}

# Worst of rise and fall at every pin, late, under each delay calculator. The default
# one reads a few picoseconds below Arnoldi on the resistive nets, and an integration
# may time the block with either, so both must meet the limit.
set calculators {dmp_ceff_elmore arnoldi}
set slews [dict create]
foreach calculator $calculators {
  if {[catch {set_delay_calculator $calculator} message]} {
    fail "the timer has no delay calculator $calculator: $message"
  }
  dict for {name kind} $kinds {
    set object [expr {[string match *port $kind] ? [get_ports $name] : [get_pins $name]}]
    set rise [get_property $object slew_max_rise]
    set fall [get_property $object slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      fail "no slew at $name under $calculator"
    }
    dict lappend slews $name [expr {max($rise, $fall)}]
  }
}

set pins {}
dict for {name kind} $kinds {
  set object [expr {[string match *port $kind] ? [get_ports $name] : [get_pins $name]}]
  set net [expr {[string match *port $kind] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $object]}]
  set net_name [expr {$net eq "" ? "(none)" : [get_full_name $net]}]
  lassign [dict get $slews $name] default arnoldi
  lappend pins [list $name $net_name $kind $default $arnoldi [expr {max($default, $arnoldi)}]]
}
set pins [lsort -real -decreasing -index 5 [lsort -dictionary -index 0 $pins]]
set over {}
foreach entry $pins {
  if {[lindex $entry 5] > $limit} {
    lappend over $entry
  }
}

# worst pin under each calculator
set worst [dict create]
foreach calculator $calculators index {3 4} {
  set entry [lindex [lsort -real -decreasing -index $index $pins] 0]
  dict set worst $calculator [list [lindex $entry $index] [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
proc worst_line {calculator} {
  lassign [dict get $::worst $calculator] slew pin kind net
  format "%-16s %.1f ps at %s (%s, net %s)" $calculator $slew $pin $kind $net
}
proc pin_line {entry} {
  lassign $entry name net_name kind default arnoldi
  format "%9.1f %9.1f  %-18s %-50s %s" $default $arnoldi $kind $name $net_name
}
set heading [format "%9s %9s  %-18s %-50s %s" default arnoldi kind pin net]

# report
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "netlist     $::env(NETLIST)"
puts $stream "parasitics  $::env(SPEF)"
puts $stream "corner      SS, late slews in ps, the larger of rise and fall"
puts $stream "calculators [join $calculators {, }] (default: the timer's default)"
puts $stream "limit       $limit ps under each"
puts $stream ""
puts $stream [format "%-20s %7s" "clock network" pins]
foreach kind {port buffer "buffer output" gate "gate output" "other cell" "other cell output" register "sram clock" "sram other" other "output port"} {
  puts $stream [format "%-20s %7d" $kind [dict get $counts $kind]]
}
puts $stream [format "%-20s %7d" total [llength $pins]]
puts $stream [format "%-20s %7d" nets [dict size $nets]]
puts $stream ""
puts $stream "flip-flops $flops, SRAMs $memories, clock gates $gates in the netlist"
puts $stream ""
puts $stream "worst clock-net slew, [llength $pins] pins on [dict size $nets] clock nets"
foreach calculator $calculators {
  puts $stream "  [worst_line $calculator]"
  puts "worst [worst_line $calculator]"
}
puts $stream ""
puts $stream "worst 10 pins"
puts $stream $heading
puts $heading
foreach entry [lrange $pins 0 9] {
  puts $stream [pin_line $entry]
  puts [pin_line $entry]
}
if {[llength $over] > 0} {
  puts $stream ""
  puts $stream "[llength $over] pins over $limit ps"
  foreach entry $over {
    puts $stream [pin_line $entry]
  }
}
close $stream

set stream [open [file rootname $report]_pins.rpt w]
puts $stream $heading
foreach entry $pins {
  puts $stream [pin_line $entry]
}
close $stream

lassign [dict get $worst dmp_ceff_elmore] default_slew
lassign [dict get $worst arnoldi] arnoldi_slew
if {[llength $over] > 0} {
  set failed {}
  foreach calculator $calculators {
    lassign [dict get $worst $calculator] slew pin kind net
    if {$slew > $limit} {
      lappend failed [format "%s %.1f ps at %s on net %s" $calculator $slew $pin $net]
    }
  }
  fail [format "%d clock-network pins over %s ps at SS, worst under %s, see %s" \
    [llength $over] $limit [join $failed " and "] $report]
}
puts [format "PASS check-clock-slew: worst clock-net slew at SS %.1f ps (default calculator) and %.1f ps (Arnoldi), %d clock pins checked, limit %s ps" \
  $default_slew $arnoldi_slew [llength $pins] $limit]
exit 0
