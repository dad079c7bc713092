proc fail {message} {
  puts "FAIL port-slacks: $message"
  exit 1
}

# inputs, from the environment
foreach name {NETLIST SPEF MODE_SDC ABSTRACT CORNER DESIGN_NAME LIB_DIR REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {NETLIST SPEF MODE_SDC ABSTRACT} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "no file at $::env($name)"
  }
}

# edges of each port's pins in the abstract, by the port's name without its index
proc read_edges {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set width {}
  set pin {}
  set edges [dict create]
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} continue
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin {}
      continue
    }
    if {$pin eq "" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
    if {$width eq ""} {
      fail "$file gives no size ahead of its pins"
    }
    if {abs($x0) < 1e-4} {
      set edge west
    } elseif {abs($x1 - $width) < 1e-4} {
      set edge east
    } elseif {abs($y1 - $height) < 1e-4} {
      set edge north
    } elseif {abs($y0) < 1e-4} {
      set edge south
    } else {
      set edge inside
    }
    regsub {\[[0-9]+\]$} $pin {} base
    if {![dict exists $edges $base] || $edge ni [dict get $edges $base]} {
      dict lappend edges $base $edge
    }
  }
  if {[dict size $edges] == 0} {
    fail "$file has no pin with a shape"
  }
  return $edges
}
set edges [read_edges $::env(ABSTRACT)]

# The budgets are defined with a driver on every input, so constraints without one
# would give other input slacks than the sign-off's.
set stream [open $::env(MODE_SDC)]
set text [read $stream]
close $stream
if {![regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+).*\[all_inputs\]} $text -> driver]} {
  fail "$::env(MODE_SDC) sets no driving cell on all inputs"
}

# one corner a session, its libraries as the flow picks them; the flow's settings name a
# corner of their own, so the session's is set after them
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

# the grade's period, as the hand-off's constraints give it
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "$::env(MODE_SDC) defines no clock clk"
}
set period [format %.0f [get_property $clock period]]

# A mean arrival of 0 would mean that the budgets count from the ideal clock edge.
set means {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    fail "$corner: the constraints found no clock tree behind $clock"
  }
  lappend means "$clock [format %.1f $mean] ps"
}

# Port groups as the constraints set their budgets: the AXI ports, the command and return
# ports, and the register port. Each is named by the one edge that holds its pins.
set port_groups {
  input  {axi_*}
  output {axi_*}
  input  {cmd_* ret_*}
  output {cmd_* ret_*}
  input  {reg_req reg_write reg_addr[*] reg_wdata[*]}
  output {reg_ack reg_rdata[*] reg_error}
}
set groups {}
foreach {direction patterns} $port_groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    fail "no $direction port matches $patterns"
  }
  set sides {}
  foreach port $ports {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} base
    if {![dict exists $edges $base]} {
      fail "port [get_full_name $port] has no pin in $::env(ABSTRACT)"
    }
    foreach edge [dict get $edges $base] {
      if {$edge ni $sides} {
        lappend sides $edge
      }
    }
  }
  if {[llength $sides] != 1 || $sides eq "inside"} {
    fail "the ${direction}s $patterns lie on no single edge of the abstract ([join [lsort $sides] {, }])"
  }
  lappend groups "$sides ${direction}s" $direction $patterns
}

set stream [open $::env(REPORT) w]
puts $stream "corner $corner ([llength $libraries] Liberty files), constraints $::env(MODE_SDC), clk period $period ps"
puts $stream "inputs driven by $driver, clocks propagated, mean arrival at the registers [join $means {, }]"
puts $stream [format "%-14s %5s %10s  %-22s %10s  %-22s" group ports "setup (ps)" "setup at" "hold (ps)" "hold at"]
set lines {}
set missed {}
foreach {group direction patterns} $groups {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    fail "no $direction port matches $patterns"
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $group [llength $ports]]
  foreach delay {max min} {
    set path [lindex [find_timing_paths $side $ports -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      fail "$corner: no $delay path is timed [string trimleft $side -] the $group"
    }
    set slack [get_property $path slack]
    set pin [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    lappend row [format %+.1f $slack] [get_full_name $pin]
    if {$slack < 0} {
      lappend missed "[expr {$delay eq "max" ? "setup" : "hold"}] of the $group, [format %+.1f $slack] ps at [get_full_name $pin]"
    }
  }
  puts $stream [format "%-14s %5d %10s  %-22s %10s  %-22s" {*}$row]
  lappend lines "$corner [lindex $row 0]: setup [lindex $row 2] ps at [lindex $row 3], hold [lindex $row 4] ps at [lindex $row 5]"
}
puts $stream ""
close $stream

# the worst path of each group and side in full, below the table
foreach {group direction patterns} $groups {
  set ports [get_ports -filter "direction == $direction" $patterns]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    report_checks $side $ports -path_delay $delay -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded \
      >> $::env(REPORT)
  }
}

foreach line $lines {
  puts $line
}
if {[llength $missed] > 0} {
  fail "$corner: budget missed by [llength $missed] of [expr {2 * [llength $groups] / 3}] group checks, first the [lindex $missed 0]"
}
puts "PASS port-slacks: [expr {[llength $groups] / 3}] port groups met at $corner with a clk period of $period ps, inputs driven by $driver"
