proc fail {message} {
  puts "FAIL path-study: $message"
  exit 1
}

# inputs, from the environment
foreach name {NETLIST SPEF MODE_SDC CORNER DESIGN_NAME LIB_DIR REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {NETLIST SPEF MODE_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "no file at $::env($name)"
  }
}
set worst_count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 300}]
if {![string is integer -strict $worst_count] || $worst_count < 1} {
  fail "WORST $worst_count is not a count of endpoints"
}
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# one corner, its libraries as the flow picks them
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set corner $::env(CORNER)
set libraries {}
foreach flavour $flavours {
  lappend libraries {*}[lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]]
}
if {[llength $libraries] != 5 * [llength $flavours]} {
  fail "found [llength $libraries] $corner Liberty files in $::env(LIB_DIR), expected [expr {5 * [llength $flavours]}]"
}
lappend libraries $::env(LIB_DIR)/$macro_master.lib

# The kit's SIMPLE libraries time some arcs from output pins, fill and tap cells have
# no Liberty cell, and clk and reg_clk are asynchronous, so they share no period.
suppress_msg 1212 198 1010
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the libraries' time unit is not 1 ps"
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $::env(DESIGN_NAME)} message]} {
  fail "cannot link $::env(DESIGN_NAME) from $::env(NETLIST): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF): $message"
}

# The constraints take their derates from the corner, and with the tree built they
# place each budget at the mean clock arrival of the registers, as the sign-off does.
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SIGNOFF_ROLE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(MODE_SDC)} message]} {
  fail "cannot read $::env(MODE_SDC): $message"
}
set_propagated_clock [all_clocks]

# totals over every endpoint with a setup check
set timed 0
set failing 0
set total 0.0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e9} {
    continue
  }
  incr timed
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
}
if {$timed == 0} {
  fail "$corner: no endpoint has a setup check"
}

# port edges, as the constraints set their budgets
proc port_edge {name} {
  if {[string match axi_* $name]} {
    return west
  }
  if {[string match cmd_* $name] || [string match ret_* $name]} {
    return east
  }
  return north
}

# A path is grouped by the units of its two registers (the first part of the
# instance name), by the SRAM at either end, or by the edge of its port.
proc path_group {start end} {
  global macro_master
  set sides {}
  foreach name [list $start $end] direction {input output} {
    if {[string first / $name] < 0} {
      return "[port_edge $name] $direction"
    }
    set inst [get_cells [file dirname $name]]
    if {[get_property $inst ref_name] eq $macro_master} {
      lappend sides sram
    } elseif {[string first . $name] < 0} {
      lappend sides top
    } else {
      lappend sides [lindex [split $name .] 0]
    }
  }
  return [join $sides " > "]
}

proc vt_of {cell} {
  foreach flavour {SL L R} {
    if {[string match *_$flavour $cell]} {
      return $flavour
    }
  }
  return ""
}

# The timer frees the paths that it found at its next search or arrival query,
# so each path is first copied out as plain data.
proc capture {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    lappend points [list $name [get_property $point arrival] \
      [expr {[string first / $name] < 0 ? "port" : [get_property $pin direction]}]]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $points]
}

# one path as a row of the report, and what re-timing it needs
proc describe {captured label} {
  global macro_master
  lassign $captured slack start end points
  set first [lindex $points 0 0]
  set last [lindex $points end 0]

  # Startpoints are output pins, so the launch register's clock-to-output delay
  # is taken from the arrival at its clock pin.
  set previous ""
  if {[string first / $first] >= 0} {
    set clock [get_pins -of_objects [get_cells [file dirname $first]] -filter "is_register_clock == 1"]
    if {[llength $clock] != 1} {
      fail "[file dirname $first] has [llength $clock] clock pins"
    }
    set previous [get_property [lindex $clock 0] arrival_max_rise]
  }

  # Buffers carry distance and fanout, so their delay is also summed apart.
  # Inverters are left in with the logic's delay, since most of them set a polarity.
  set cell_delay 0.0
  set buffer_delay 0.0
  set net_delay 0.0
  set pins {}
  set cells [dict create]
  foreach point $points {
    lassign $point name arrival direction
    lappend pins $name
    if {$direction ne "port"} {
      dict set cells [file dirname $name] 1
    }
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {$direction eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        set master [get_property [get_cells [file dirname $name]] ref_name]
        if {[[lindex [get_lib_cells */$master] 0] is_buffer]} {
          set buffer_delay [expr {$buffer_delay + $step}]
        }
      } else {
        set net_delay [expr {$net_delay + $step}]
      }
    }
    set previous $arrival
  }

  set logic 0
  set vt [dict create L 0 R 0 SL 0]
  set ends [list [file dirname $first] [file dirname $last]]
  foreach name [dict keys $cells] {
    set master [get_property [get_cells $name] ref_name]
    set flavour [vt_of $master]
    if {$flavour ne ""} {
      dict incr vt $flavour
    }
    if {$name in $ends || $master eq $macro_master} {
      continue
    }
    set library_cell [lindex [get_lib_cells */$master] 0]
    if {![$library_cell is_buffer] && ![$library_cell is_inverter]} {
      incr logic
    }
  }

  set row [list $label [path_group $start $end] [format %.1f $slack] $start $end [dict size $cells] $logic \
    [format %.1f $cell_delay] [format %.1f $buffer_delay] [format %.1f $net_delay] [dict get $vt L] [dict get $vt R] [dict get $vt SL]]
  set from_name [expr {[string first / $first] >= 0 ? [file dirname $first] : $first}]
  return [list $row [list $from_name [lrange $pins 1 end-1] $end [dict keys $cells]] $pins]
}

# Slack of the same pins after the cells are swapped, then the cells put back.
proc retime {route swaps} {
  lassign $route from through end cells
  set masters {}
  foreach name $cells {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set twin ""
    foreach {old new} $swaps {
      if {[string match *_$old $master]} {
        set twin [string range $master 0 end-[string length $old]]$new
        break
      }
    }
    if {$twin eq "" || $twin eq $master} {
      continue
    }
    set library_cell [get_lib_cells -quiet */$twin]
    if {[llength $library_cell] == 0} {
      fail "no $twin in the libraries, the twin of $master at $name"
    }
    lappend masters $inst $master
    replace_cell $inst $library_cell
  }
  set source [get_ports -quiet $from]
  if {[llength $source] == 0} {
    set source [get_cells $from]
  }
  set options [list -from $source]
  foreach pin $through {
    lappend options -through [get_pins $pin]
  }
  set path [lindex [find_timing_paths {*}$options -to [get_pins $end] -path_delay max] 0]
  if {$path eq ""} {
    fail "the path to $end is no longer timed after the swap"
  }
  set slack [get_property $path slack]
  unset path
  foreach {inst master} $masters {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
  return [format %.1f $slack]
}

# every failing endpoint, or the worst ones when fewer fail
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
if {[llength $paths] < $worst_count} {
  set paths [lrange [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack] \
    0 [expr {$worst_count - 1}]]
}
if {[llength $paths] == 0} {
  fail "$corner: no setup path is timed"
}

set captured [lmap path $paths {capture $path}]
set rows {}
set worst [dict create]
foreach path $captured {
  lassign [describe $path endpoint] row route pins
  lappend rows [list $row $route $pins]
  set group [lindex $row 1]
  if {![dict exists $worst $group]} {
    dict set worst $group [expr {[llength $rows] - 1}]
  }
}
set endpoint_count [llength $paths]

# Traced paths, failing or not: release 1.3's worst, the allocation loop, the
# credit and the SRAM read to the R output queue.
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set traces [list \
  "release 1.3 worst" {u_req_table.u_command_queue.stored[0]*} {u_regs.chunks[8]*} \
  "allocation" {u_alloc.lookup_size*} {u_req_table.command_*} \
  "free-chunk map" {u_alloc.*} {u_alloc.free_map*} \
  "free-entry map" {u_alloc.*} {u_alloc.entry_free*} \
  "credit" {u_alloc.*} {u_alloc.arready*} \
  "SRAM read" macros {u_buffer.data_beat*} \
  "read data to R queue" {u_buffer.data_beat*} {u_buffer.u_r_queue.*}]
foreach {label from to} $traces {
  set sources [expr {$from eq "macros" ? $macros : [get_cells -quiet $from]}]
  set sinks [get_cells -quiet $to]
  if {[llength $sources] == 0 || [llength $sinks] == 0} {
    fail "no cells for the traced path $label ($from to $to)"
  }
  set path [lindex [find_timing_paths -from $sources -to $sinks -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    fail "$corner: no timed path for the traced path $label"
  }
  lassign [describe [capture $path] $label] row route pins
  lappend rows [list $row $route $pins]
}

# RVT to LVT, and every cell to SLVT, on each group's worst path and on the traced paths
set swapped [dict values $worst]
for {set index $endpoint_count} {$index < [llength $rows]} {incr index} {
  lappend swapped $index
}
set swap_slacks [dict create]
foreach index $swapped {
  set route [lindex $rows $index 1]
  dict set swap_slacks $index [list [retime $route {R L}] [retime $route {R SL L SL}]]
}

set stream [open $::env(REPORT) w]
puts $stream "# design $::env(DESIGN_NAME)"
puts $stream "# netlist $::env(NETLIST)"
puts $stream "# spef $::env(SPEF)"
puts $stream "# constraints $::env(MODE_SDC)"
puts $stream "# corner $corner"
puts $stream "# timed_endpoints $timed"
puts $stream "# failing_endpoints $failing"
puts $stream "# total_negative_ps [format %.1f $total]"
puts $stream "# worst_slack_ps [format %.1f [lindex [lindex $rows 0 0] 2]]"
puts $stream [join {label group slack_ps start end cells logic cell_ps buffer_ps net_ps vt_l vt_r vt_sl lvt_slack_ps slvt_slack_ps pins} \t]
set index 0
foreach entry $rows {
  lassign $entry row route pins
  set swaps [expr {[dict exists $swap_slacks $index] ? [dict get $swap_slacks $index] : {- -}}]
  puts $stream [join [concat $row $swaps [list [join $pins " "]]] \t]
  incr index
}
close $stream

puts "$corner: $endpoint_count endpoints written, $failing of $timed endpoints fail setup, [format %.1f $total] ps in all"
puts "PASS path-study: [llength $rows] paths in $::env(REPORT), worst [format %+.1f [lindex [lindex $rows 0 0] 2]] ps"
