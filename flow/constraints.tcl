source [file join [file dirname [info script]] load.tcl]

# each mode's file with the parts that it sources merged in, so that it stands alone
proc merge_constraints {file} {
  set folder [file dirname [file normalize $file]]
  set stream [open $file]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set merged {}
  foreach line $lines {
    if {[regexp {^\s*set constraints \[file dirname} $line]} continue
    if {[regexp {^\s*source \[file join \$constraints ([^]\s]+)\]\s*$} $line -> part]} {
      if {[llength $merged] && [lindex $merged end] ne ""} {
        lappend merged ""
      }
      lappend merged "# $part" [merge_constraints [file join $folder $part]]
    } else {
      lappend merged $line
    }
  }
  return [string trimleft [join $merged \n] \n]
}

# The grade's files are written under the views' stem, one for each mode, in the order
# of MODEL_MODES.
if {[llength $::env(MODE_SDCS)] != [llength $::env(MODEL_MODES)]} {
  error "MODE_SDCS names [llength $::env(MODE_SDCS)] files for the modes $::env(MODEL_MODES)"
}
foreach source $::env(MODE_SDCS) mode $::env(MODEL_MODES) {
  if {![string match *_$mode.sdc [file tail $source]]} {
    error "[file tail $source] is not the constraint file of mode $mode"
  }
  set text [merge_constraints $source]
  if {[regexp -line {^.*\$constraints.*$} $text line]} {
    error "[file tail $source] still names a part by its folder: $line"
  }
  set stream [open $::env(HANDOFF_DIR)/$::env(VIEW_STEM)_$mode.sdc w]
  puts $stream $text
  close $stream
}

# Both files are read by the timing model stages, after this one. The shift file is also
# read here, on the final layout at SS behind the tree, with every endpoint timed.
read_libraries
read_db $::env(INPUT_DB)
set ::env(SDC_FILE) $::env(HANDOFF_DIR)/$::env(VIEW_STEM)_shift.sdc
read_constraints
read_tree_constraints [list read_spef $::env(INPUT_SPEF)]
check_constraints $::env(RESULTS_DIR)/shift.unconstrained.rpt
report_corner_slacks $::env(RESULTS_DIR)/shift.corners.rpt
