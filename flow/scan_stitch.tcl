source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)
set block [ord::get_db_block]

proc scan_cells {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend cells [list $inst $x $y]
    }
  }
  return $cells
}

# A chain runs away from the edge of its scan pins along one half of its cells and back
# along the other, so that both of its ends lie at that edge: down the west half and up
# the east half from the north edge, east along the south half and back along the north
# half from the west edge. The strips of the chains run away from that edge too.
if {$scan_edge eq "north"} {
  set strip_axis 1
  set return_axis 2
} elseif {$scan_edge eq "west"} {
  set strip_axis 2
  set return_axis 1
} else {
  error "no scan chain order for scan ports on the $scan_edge edge"
}

proc chain_order {cells} {
  global strip_axis return_axis scan_edge
  set cells [lsort -integer -index $strip_axis $cells]
  set half [expr {[llength $cells] / 2}]
  set outward [expr {$scan_edge eq "north" ? "-decreasing" : "-increasing"}]
  set inward [expr {$scan_edge eq "north" ? "-increasing" : "-decreasing"}]
  set out [lsort -integer $outward -index $return_axis [lrange $cells 0 [expr {$half - 1}]]]
  set back [lsort -integer $inward -index $return_axis [lrange $cells $half end]]
  return [ends_off_spares [concat $out $back]]
}

# The port buffers can't be put on a net of a dont_touch cell, so a spare flip-flop
# never starts or ends a chain: it trades places with the nearest cell inward.
proc ends_off_spares {cells} {
  set last [expr {[llength $cells] - 1}]
  foreach {end step} [list 0 1 $last -1] {
    if {![string match spare_* [[lindex $cells $end 0] getName]]} continue
    for {set index [expr {$end + $step}]} {$index >= 0 && $index <= $last} {incr index $step} {
      if {![string match spare_* [[lindex $cells $index 0] getName]]} {
        set cell [lindex $cells $index]
        lset cells $index [lindex $cells $end]
        lset cells $end $cell
        break
      }
    }
  }
  return $cells
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  return [$port getNet]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# the scan output leaves its tie-off for the last cell of the chain
proc connect_output {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  $port disconnect
  set pins [$old getITerms]
  if {[llength [$old getBTerms]] == 0 && [llength $pins] <= 1} {
    foreach pin $pins {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $old
  }
  $port connect $net
}

proc stitch {index cells} {
  set previous [port_net "scan_in\[$index\]"]
  foreach entry $cells {
    set inst [lindex $entry 0]
    # a spare flip-flop is dont_touch, and takes its place in the chain all the same
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    $inst setDoNotTouch $held
  }
  connect_output "scan_out\[$index\]" $previous
}

# chains 0 to 14 share the clk cells in strips of equal count, along the edge
set main [lsort -integer -index $strip_axis [scan_cells $scan_clock_main]]
set register [scan_cells $scan_clock_reg]
set total [llength $main]
set chains {}
for {set index 0} {$index < $scan_chains_main} {incr index} {
  set first [expr {$index * $total / $scan_chains_main}]
  set last [expr {($index + 1) * $total / $scan_chains_main - 1}]
  lappend chains [chain_order [lrange $main $first $last]]
}
lappend chains [chain_order $register]

set report [open $::env(RESULTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first / last"]
set index 0
foreach cells $chains {
  if {[llength $cells] == 0} {
    error "chain $index has no cells"
  }
  stitch $index $cells
  set clock [expr {$index < $scan_chains_main ? $scan_clock_main : $scan_clock_reg}]
  set first [lindex $cells 0 0]
  set last [lindex $cells end 0]
  puts $report [format "%-6d %-8s %7d  %s / %s" $index $clock [llength $cells] [$first getName] [$last getName]]
  incr index
}
close $report
check_constraints $::env(RESULTS_DIR)/stitched_unconstrained.rpt

write_db $::env(OUTPUT_DB)
