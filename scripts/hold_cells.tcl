proc fail {message} {
  puts "FAIL hold-cells: $message"
  exit 1
}

foreach name {INPUT_DB PARASITICS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(INPUT_DB)]} {
  fail "no database at $::env(INPUT_DB)"
}
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source [file join $flow_dir load.tcl]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $timing_corners}]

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

open_stage $::env(INPUT_DB) $corners
set block [ord::get_db_block]

# cells of the database, hold cells by name
set stream [open $::env(REPORT).cells w]
set hold {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  puts $stream "$name\t$master"
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend hold $name
  }
}
close $stream
puts "hold-cells: [llength $hold] hold cells in $::env(INPUT_DB)"

# The hold cells come out when asked, so that the endpoints read as before hold repair.
if {[info exists ::env(STRIP)] && $::env(STRIP) eq "1"} {
  if {[llength $hold] == 0} {
    fail "STRIP is set but the database holds no hold cell"
  }
  remove_buffers {*}[get_cells $hold]

  # Removal leaves a buffer that a port drives, and those are unhooked by hand: the loads
  # move to the input's net.
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$input in {{} NULL} || $output in {{} NULL} || [llength [$output getBTerms]] > 0} {
      fail "hold cell [$inst getName] is not a buffer between two inner nets"
    }
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      fail "hold cell [$inst getName] is left after the removal"
    }
  }
  puts "hold-cells: removed [llength $hold] hold cells"
}

read_tree_constraints $parasitics

# worst hold path of every endpoint at each corner
set stream [open $::env(REPORT) w]
puts $stream "corner\tendpoint\tstart\tslack_ps\tlaunch_ps\tarrival_ps\trequired_ps\tskew_ps\thold_ps"
foreach corner $corners {
  set name [string tolower $corner]
  set paths [find_timing_paths -path_delay min -corner $name -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "no hold path at $corner"
  }
  set seen [dict create]
  foreach path $paths {
    set pin [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    set points [get_property $path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    # the path's clock skew and the capture register's hold time come in seconds
    puts $stream [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $corner $pin \
      [string map {\\ {}} [get_full_name [get_property $first pin]]] [get_property $path slack] \
      [get_property $first arrival] [get_property $last arrival] [get_property $last required] \
      [expr {[$path clk_skew] * 1e12}] [expr {[$path margin] * 1e12}]]
  }
  puts "hold-cells: $corner [dict size $seen] endpoints, worst [format %.2f [get_property [lindex $paths 0] slack]] ps"
}
close $stream
