# sessions still running are stopped, so that none outlives the check
proc fail {message} {
  puts "FAIL check-handoff-sdc: $message"
  if {[info exists ::running]} {
    foreach channel [dict keys $::running] {
      catch {exec kill {*}[pid $channel]}
    }
  }
  exit 1
}

proc required_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

set script [file normalize [info script]]

# One timer session: the netlist at one corner with one constraint file, written back
# by the timer and queried. The driver runs it in sta with SDC_SESSION_DIR set.
proc run_session {} {
  required_env {SDC_SESSION_DIR SDC_SESSION_FILE SDC_SESSION_CORNER NETLIST DESIGN_NAME LIB_DIR}
  set folder $::env(SDC_SESSION_DIR)
  set corner $::env(SDC_SESSION_CORNER)

  uplevel #0 [list source [file join [file dirname $::script] .. flow settings.tcl]]
  set libraries {}
  foreach flavour $::flavours {
    lappend libraries {*}[lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]]
  }
  if {[llength $libraries] != 5 * [llength $::flavours]} {
    fail "found [llength $libraries] $corner Liberty files in $::env(LIB_DIR), expected [expr {5 * [llength $::flavours]}]"
  }
  lappend libraries $::env(LIB_DIR)/$::macro_master.lib

  # The kit's SIMPLE libraries time some arcs from output pins, and fill and tap cells
  # have no Liberty cell.
  suppress_msg 1212 198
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

  # The constraints pick their derates from the corner in the environment, so the
  # role that would override it is cleared.
  set ::env(SIGNOFF_CORNER) $corner
  unset -nocomplain ::env(SIGNOFF_ROLE)

  # On a netlist with its clock tree the budgets count from a register pin that the
  # constraints pick from propagated clock arrivals, as in the flow after the tree.
  if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"} {
    set ::clock_tree_built 1
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(SDC_SESSION_FILE)} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    fail "cannot read $::env(SDC_SESSION_FILE) at $corner: $message"
  }
  set warnings [regexp -all -line {^Warning} $messages]

  write_sdc -no_timestamp -digits 6 $folder/written.sdc

  set stream [open $folder/queries.txt w]
  set counts [dict create clock 0 port 0 timing 0 reading 0]
  proc item {kind name value} {
    upvar stream stream counts counts
    puts $stream [join [list $kind $name $value] \t]
    dict incr counts $kind
  }

  item reading warnings $warnings

  foreach clock [lsort [all_clocks]] {
    set name [get_name $clock]
    item clock "$name period" [get_property $clock period]
    item clock "$name waveform" [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}]
    item clock "$name sources" [lsort [lmap pin [$clock sources] {get_full_name $pin}]]
    foreach property {is_generated is_propagated is_virtual} {
      item clock "$name $property" [get_property $clock $property]
    }
  }

  # Every port after a full update: slacks show the delays and exceptions at the port,
  # slews the driving cell and load, and the pins on its net the constants.
  foreach port [lsort [get_ports *]] {
    set name [get_full_name $port]
    item port "$name direction" [get_property $port direction]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                      slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set value [get_property $port $property]
      if {[string is double -strict $value]} {
        set value [format %.3f $value]
      }
      item port "$name $property" $value
    }
    foreach side {min max} {
      item port "$name pin load $side" [format %.4g [sta::port_ext_pin_cap $port $side]]
      item port "$name wire load $side" [format %.4g [sta::port_ext_wire_cap $port $side]]
      item port "$name fanout $side" [sta::port_ext_fanout $port $side]
    }
    set constants {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      lappend constants [sta::pin_sim_logic_value $pin]
    }
    item port "$name constants" [lsort -unique $constants]
  }

  foreach side {max min} {
    item timing "worst slack $side" [format %.3f [worst_slack -$side]]
    item timing "total negative slack $side" [format %.3f [total_negative_slack -$side]]
    item timing "violating endpoints $side" [sta::endpoint_violation_count $side]
  }

  dict for {kind count} $counts {
    puts $stream "count\t$kind\t$count"
  }
  puts $stream end
  close $stream
  exit 0
}

if {[info exists ::env(SDC_SESSION_DIR)]} {
  run_session
}

# Written-back statements are sorted into the kinds below. A command that is not
# listed stops the check, so that nothing the timer writes goes uncompared.
set statement_kinds {
  clocks {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
          set_clock_transition set_clock_groups set_clock_sense set_sense set_clock_gating_check
          set_ideal_network set_ideal_latency set_ideal_transition}
  derates {set_timing_derate}
  "port budgets" {set_input_delay set_output_delay set_driving_cell set_drive set_load set_input_transition
                  set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_port_fanout_number
                  set_fanout_load}
  exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_case_analysis
              set_disable_timing set_logic_zero set_logic_one set_logic_dc set_data_check set_max_time_borrow
              set_min_pulse_width}
  design {current_design set_operating_conditions set_wire_load_model set_wire_load_mode set_wire_load_min_block_size
          set_wire_load_selection_group set_resistance set_voltage set_units set_level_shifter_strategy
          set_level_shifter_threshold set_max_dynamic_power set_max_leakage_power set_max_area}
}
set query_kinds {clock "clock queries" port "port queries" timing "timing" reading "reading"}
set kind_order {clocks derates "port budgets" exceptions design "clock queries" "port queries" timing reading}
set needed_kinds {clocks derates "port budgets" exceptions "clock queries" "port queries" timing reading}

set command_kind [dict create]
dict for {kind commands} $statement_kinds {
  foreach command $commands {
    dict set command_kind $command $kind
  }
}

proc number {text} {
  if {[string first . $text] >= 0 && ![regexp {[eE]} $text]} {
    set text [string trimright [string trimright $text 0] .]
    if {$text in {"" "-"}} {
      set text 0
    }
  }
  return $text
}

# {kind {key {shown values}}}: a key is the statement with its numbers taken out,
# so that a changed value pairs with the statement that it came from.
proc read_statements {file items_name} {
  upvar $items_name items
  global command_kind
  if {![file isfile $file]} {
    fail "the timer wrote no constraints to $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set text [string map [list "\\\n" " "] $text]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    if {![dict exists $command_kind $command]} {
      fail "cannot sort the statement '[string range $line 0 80]' written back in $file"
    }
    set key {}
    set shown {}
    set values {}
    foreach word $words {
      if {[string is double -strict $word]} {
        lappend key #
        lappend shown [number $word]
        lappend values [number $word]
      } else {
        lappend key $word
        lappend shown $word
      }
    }
    dict lappend items [dict get $command_kind $command] [list [join $key] [join $shown] $values]
  }
}

proc read_queries {file items_name} {
  upvar $items_name items
  global query_kinds
  if {![file isfile $file]} {
    fail "the session wrote no queries to $file"
  }
  set stream [open $file]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  if {[lindex $lines end] ne "end"} {
    fail "the queries in $file end early"
  }
  set read [dict create]
  set stated [dict create]
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      fail "cannot read the query line '$line' in $file"
    }
    lassign $fields kind name value
    if {$kind eq "count"} {
      dict set stated $name $value
      continue
    }
    if {![dict exists $query_kinds $kind]} {
      fail "unknown query kind '$kind' in $file"
    }
    dict incr read $kind
    dict lappend items [dict get $query_kinds $kind] [list $name "$name is $value" [list $value]]
  }
  dict for {kind name} $query_kinds {
    set count [expr {[dict exists $read $kind] ? [dict get $read $kind] : 0}]
    if {![dict exists $stated $kind] || [dict get $stated $kind] != $count} {
      fail "$file holds $count $kind queries where the session stated [expr {[dict exists $stated $kind] ? [dict get $stated $kind] : "none"}]"
    }
  }
}

proc shorten {text} {
  if {[string length $text] > 160} {
    return "[string range $text 0 156]..."
  }
  return $text
}

# differences of one kind: {description ...}
proc compare_kind {committed merged} {
  set left [dict create]
  set right [dict create]
  foreach entry $committed {
    dict lappend left [lindex $entry 0] [lrange $entry 1 2]
  }
  foreach entry $merged {
    dict lappend right [lindex $entry 0] [lrange $entry 1 2]
  }
  set differences {}
  foreach key [lsort -unique [concat [dict keys $left] [dict keys $right]]] {
    set ours [expr {[dict exists $left $key] ? [lsort -index 1 [dict get $left $key]] : {}}]
    set theirs [expr {[dict exists $right $key] ? [lsort -index 1 [dict get $right $key]] : {}}]
    set count [expr {max([llength $ours], [llength $theirs])}]
    for {set index 0} {$index < $count} {incr index} {
      set one [lindex $ours $index]
      set other [lindex $theirs $index]
      if {$one eq ""} {
        lappend differences "only in the merged set: [shorten [lindex $other 0]]"
      } elseif {$other eq ""} {
        lappend differences "only in the committed set: [shorten [lindex $one 0]]"
      } elseif {[lindex $one 1] ne [lindex $other 1]} {
        lappend differences "committed \"[shorten [lindex $one 0]]\" but merged \"[shorten [lindex $other 0]]\""
      }
    }
  }
  return $differences
}

proc file_hashes {files} {
  set lines {}
  foreach file $files {
    if {![file isfile $file]} {
      fail "no file $file"
    }
    lappend lines [lindex [exec sha256sum $file] 0]
  }
  return $lines
}

# Files that a constraint file reads: the parts beside it and any sourced by a full path.
proc constraint_inputs {file} {
  set files [list $file {*}[lsort [glob -nocomplain -directory [file dirname $file] *.tcl]]]
  foreach part $files {
    set stream [open $part]
    set text [read $stream]
    close $stream
    foreach {match path} [regexp -all -inline -line {^\s*source\s+(/\S+)} $text] {
      if {$path ni $files} {
        lappend files $path
      }
    }
  }
  return $files
}

# driver
# The committed files are the grade's, such as rrob_1g_func.sdc, and the merged ones keep
# the design's name, such as rrob_func.sdc, at every grade.
required_env {NETLIST DESIGN_NAME LIB_DIR COMMITTED_DIR COMMITTED_STEM MERGED_DIR MODES CORNERS SESSIONS_DIR REPORT}
set netlist [file normalize $::env(NETLIST)]
set sessions_dir [file normalize $::env(SESSIONS_DIR)]
set report [file normalize $::env(REPORT)]
set jobs [expr {[info exists ::env(JOBS)] && [string is integer -strict $::env(JOBS)] && $::env(JOBS) > 0 ? $::env(JOBS) : 1}]
set session_timeout 900
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"}]
if {![file isfile $netlist] || [file size $netlist] == 0} {
  fail "no netlist at $::env(NETLIST)"
}
foreach mode $::env(MODES) {
  foreach {side folder stem} [list committed $::env(COMMITTED_DIR) $::env(COMMITTED_STEM) merged $::env(MERGED_DIR) $::env(DESIGN_NAME)] {
    set file [file join $folder ${stem}_$mode.sdc]
    if {![file isfile $file] || [file size $file] == 0} {
      fail "no $side SDC at $file"
    }
    dict set sources $mode $side $file
  }
}

# Sessions are kept under a hash of everything that they read, so that a constraint
# file already read with the same netlist, libraries, corner and script is not read again.
if {[catch {exec sta -version} version]} {
  fail "the timer does not start: $version"
}
set common [list $version $clock_tree {*}[file_hashes [list $script $netlist [file join [file dirname $script] .. flow settings.tcl]]]]
set pending {}
dict for {mode sides} $sources {
  foreach corner $::env(CORNERS) {
    set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib* $::env(LIB_DIR)/*.lib]]
    dict for {side file} $sides {
      set key [lindex [exec sha256sum << [join [list $corner {*}$common {*}[file_hashes $libraries] \
        {*}[file_hashes [constraint_inputs $file]]] \n]] 0]
      set folder $sessions_dir/$key
      dict set sessions $mode $corner $side $folder
      if {[file isfile $folder/done]} {
        dict set reused $folder 1
      } elseif {![dict exists $pending $folder]} {
        dict set pending $folder [list $file $corner]
      }
    }
  }
}

proc start_session {folder file corner} {
  global running script netlist
  file delete -force $folder
  file mkdir $folder
  set command [list env CLOCK_TREE=$::clock_tree SDC_SESSION_DIR=$folder SDC_SESSION_FILE=$file SDC_SESSION_CORNER=$corner \
    NETLIST=$netlist DESIGN_NAME=$::env(DESIGN_NAME) LIB_DIR=[file normalize $::env(LIB_DIR)] \
    timeout $::session_timeout sta -no_init -no_splash -exit $script 2>@1]
  set channel [open |$command r]
  fconfigure $channel -blocking 0
  dict set running $channel [list $folder $file $corner [open $folder/session.log w]]
  fileevent $channel readable [list finish_session $channel]
}

proc finish_session {channel} {
  global running finished
  lassign [dict get $running $channel] folder file corner log
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  close $log
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  lappend finished [list $folder $file $corner $status]
  dict unset running $channel
  set ::wake 1
}

set running [dict create]
set finished {}
set started 0
set queue [dict keys $pending]
while {[llength $queue] > 0 || [dict size $running] > 0} {
  while {[llength $queue] > 0 && [dict size $running] < $jobs} {
    set queue [lassign $queue folder]
    lassign [dict get $pending $folder] file corner
    start_session $folder $file $corner
    incr started
  }
  vwait ::wake
  foreach entry $finished {
    lassign $entry folder file corner status
    set log $folder/session.log
    set line [exec sh -c "grep -E '^FAIL check-handoff-sdc:' $log | tail -n 1 || true"]
    set error [exec sh -c "grep -E '^Error' $log | tail -n 1 || true"]
    if {$status == 124} {
      fail "reading [file tail $file] at $corner timed out after $session_timeout s, see $log"
    } elseif {$line ne ""} {
      fail "[string range $line 24 end], see $log"
    } elseif {$status != 0} {
      fail "reading [file tail $file] at $corner ended with status $status ([string range $error 0 200]), see $log"
    }
    set stream [open $folder/done w]
    puts $stream "[file tail $file] at $corner"
    close $stream
  }
  set finished {}
}

# comparison of each mode at each corner
set totals [dict create]
set failed {}
set report_lines {}
foreach kind $kind_order {
  dict set totals $kind 0
}
dict for {mode corners} $sessions {
  dict for {corner sides} $corners {
    set items [dict create]
    foreach side {committed merged} {
      set side_items [dict create]
      read_statements [dict get $sides $side]/written.sdc side_items
      read_queries [dict get $sides $side]/queries.txt side_items
      dict set items $side $side_items
      foreach kind $needed_kinds {
        if {![dict exists $side_items $kind]} {
          fail "the $side $mode constraints at $corner give no $kind, see [dict get $sides $side]"
        }
      }
    }
    lappend report_lines "" "$mode at $corner, committed [dict get $sides committed], merged [dict get $sides merged]"
    lappend report_lines [format "  %-14s %8s %8s %11s" kind committed merged differences]
    set differences {}
    foreach kind $kind_order {
      set ours [expr {[dict exists $items committed $kind] ? [dict get $items committed $kind] : {}}]
      set theirs [expr {[dict exists $items merged $kind] ? [dict get $items merged $kind] : {}}]
      set found [compare_kind $ours $theirs]
      dict incr totals $kind [llength $ours]
      lappend report_lines [format "  %-14s %8d %8d %11d" $kind [llength $ours] [llength $theirs] [llength $found]]
      foreach difference $found {
        lappend differences "$kind: $difference"
      }
    }
    if {[llength $differences] > 0} {
      lappend failed [list "$mode $corner" $differences]
      lappend report_lines "  differences"
      foreach difference [lrange $differences 0 199] {
        lappend report_lines "    $difference"
      }
      if {[llength $differences] > 200} {
        lappend report_lines "    and [expr {[llength $differences] - 200}] more"
      }
    }
  }
}

set reused_count [expr {[info exists reused] ? [dict size $reused] : 0}]
set header [list "netlist   $netlist" "committed $::env(COMMITTED_DIR)" "merged    $::env(MERGED_DIR)" \
  "sessions  $started run, $reused_count reused from $sessions_dir"]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join [concat $header $report_lines] \n]
close $stream
puts [join $report_lines \n]

set counts [join [lmap kind $kind_order {format "%s %d" $kind [dict get $totals $kind]}] ", "]
if {[llength $failed] > 0} {
  set total 0
  set places {}
  foreach entry $failed {
    lassign $entry place differences
    incr total [llength $differences]
    lappend places "$place [llength $differences]"
  }
  lassign [lindex $failed 0] first_place first_differences
  fail "$total items differ ([join $places {, }]), first at $first_place, [lindex $first_differences 0]; see $report"
}
puts "PASS check-handoff-sdc: the merged SDCs of [join $::env(MODES) {, }] at [join $::env(CORNERS) {, }] match the committed ones item by item ($counts)"
exit 0
