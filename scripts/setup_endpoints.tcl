proc fail {message} {
  puts "FAIL setup-endpoints: $message"
  exit 1
}

foreach name {INPUT_DB SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {INPUT_DB SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "no file at $::env($name)"
  }
}
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source [file join $flow_dir load.tcl]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $timing_corners}]

open_stage $::env(INPUT_DB) $corners
read_tree_constraints [list read_spef $::env(SPEF)]

report_corner_slacks $::env(REPORT).corners

# setup slack of every endpoint with a setup, recovery or output check, at the first corner
set first [string tolower [lindex $corners 0]]
set stream [open $::env(REPORT) w]
puts $stream "endpoint\tslack_ps"
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e9} continue
  puts $stream [format "%s\t%.2f" [string map {\\ {}} [get_full_name $pin]] $slack]
  incr timed
}
close $stream
if {$timed == 0} {
  fail "no endpoint has a setup check"
}

set paths [find_timing_paths -path_delay max -corner $first -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no setup path at $first"
}
puts [format "setup-endpoints: %d timed endpoints, worst setup %.2f ps at %s" $timed \
  [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
foreach path $paths {
  puts [format "setup-endpoints: path %.2f ps %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
