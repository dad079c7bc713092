# Runs the flow's count of router markers, taken from flow/load.tcl, on one report.
# Usage: tclsh tests/cases/count_markers.tcl REPORT [EXPECTED]
# Prints PASS or FAIL check-markers: with the count, or with the error that stopped it.
set load [file join [file dirname [info script]] .. .. flow load.tcl]
set stream [open $load]
set text [read $stream]
close $stream
set start [string first "proc count_markers " $text]
if {$start < 0} {
  puts "FAIL check-markers: $load has no count_markers"
  exit 1
}
# the procedure runs to the first complete command from its start
set end [string first "\n" $text $start]
while {![info complete [string range $text $start $end]]} {
  set end [string first "\n" $text [expr {$end + 1}]]
  if {$end < 0} {
    puts "FAIL check-markers: count_markers in $load does not end"
    exit 1
  }
}
eval [string range $text $start $end]

lassign $argv report expected
if {[catch {count_markers $report} count]} {
  puts "FAIL check-markers: $count"
  exit 1
}
if {$expected ne "" && $count != $expected} {
  puts "FAIL check-markers: $count markers in $report, expected $expected"
  exit 1
}
puts "PASS check-markers: $count markers in $report"
