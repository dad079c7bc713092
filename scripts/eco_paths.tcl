proc fail {message} {
  puts "FAIL eco-paths: $message"
  exit 1
}

# inputs, from the environment
foreach name {NETLIST SPEF MODE_SDC CORNER DESIGN_NAME LIB_DIR PINS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {NETLIST SPEF MODE_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "no file at $::env($name)"
  }
}

# one corner a session, its libraries as the flow picks them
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
suppress_msg 1212 198
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $::env(DESIGN_NAME)} message]} {
  fail "cannot link $::env(DESIGN_NAME) from $::env(NETLIST): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF): $message"
}
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SIGNOFF_ROLE)
if {[catch {read_sdc $::env(MODE_SDC)} message]} {
  fail "cannot read $::env(MODE_SDC): $message"
}
set_propagated_clock [all_clocks]

# the worst setup and hold path to each pin
close [open $::env(REPORT) w]
set lines {}
foreach name $::env(PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -to $pin -path_delay $side]
    if {[llength $paths] == 0} {
      lappend slacks untimed
      continue
    }
    set path [lindex $paths 0]
    lappend slacks [format %.1f [get_property $path slack]]
    report_checks -to $pin -path_delay $side -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded >> $::env(REPORT)
  }
  lappend lines [format "%s %s: setup %s ps, hold %s ps" $corner $name {*}$slacks]
}
foreach line $lines {
  puts $line
}
puts "PASS eco-paths: [llength $lines] pins timed at $corner"
