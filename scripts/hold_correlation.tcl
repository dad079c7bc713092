source flow/load.tcl

proc fail {message} {
  puts "FAIL hold-correlation: $message"
  exit 1
}

foreach name {INPUT_DB PARASITICS REPORT CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(INPUT_DB)]} {
  fail "no database at $::env(INPUT_DB)"
}
set corner ff
if {$corner ni [string tolower $timing_corners]} {
  fail "the flow's corners ($timing_corners) hold no FF"
}

# parasitics as the stage that wrote the database timed it
switch -- $::env(PARASITICS) {
  placement      { set parasitics {estimate_parasitics -placement} }
  global_routing { set parasitics {estimate_parasitics -global_routing} }
  default {
    if {![file isfile $::env(PARASITICS)] || [file size $::env(PARASITICS)] == 0} {
      fail "no SPEF at $::env(PARASITICS)"
    }
    set parasitics [list read_spef $::env(PARASITICS)]
  }
}

open_stage $::env(INPUT_DB) $timing_corners
read_tree_constraints $parasitics

# cells of the database, for the comparison of stages
set stream [open $::env(CELLS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  puts $stream "[string map {\\ {}} [$inst getName]]\t$master"
  incr count
}
close $stream
if {$count == 0} {
  fail "$::env(INPUT_DB) holds no cells"
}

# hold slack at FF of every timed endpoint, the worst path of each
set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no hold path at $corner in $::env(INPUT_DB)"
}
set stream [open $::env(REPORT) w]
puts $stream "endpoint\tclock\tslack_ps"
set seen [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  if {[dict exists $seen $pin]} continue
  dict set seen $pin 1
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
  puts $stream [format "%s\t%s\t%.2f" [string map {\\ {}} $pin] $clock [get_property $path slack]]
}
close $stream

puts "hold-correlation: [dict size $seen] endpoints at $corner, $count cells, parasitics $::env(PARASITICS)"
puts "worst hold at $corner: [format %.2f [get_property [lindex $paths 0] slack]] ps"
