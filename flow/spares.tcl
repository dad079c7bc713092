source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::dbu_to_microns [[find_site $site_name] getWidth]]
set row_height [ord::dbu_to_microns [[find_site $site_name] getHeight]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

foreach name [list $spare_tie_low $spare_tie_high {*}[lmap {kind master count} $spare_kinds {set master}]] {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "no cell $name for the spares"
  }
}
set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
  error "no net $spare_clock_net for the spare flip-flops"
}

# macro columns with their keep-outs, west to east
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box xMin]
  set edges [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
                  [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] x0 y0 x1 y1
    set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                    [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
  }
  dict set columns $key $edges
}
if {[dict size $columns] != 2} {
  error "the spares expect two macro columns, found [dict size $columns]"
}
set columns [lsort -real -index 0 [dict values $columns]]

# cluster sites: a column of clusters down each cell region, then one above and one
# below each macro column
proc region_sites {prefix x0 x1 y0 y1 reach} {
  set half [expr {($x1 - $x0) / 2.0}]
  if {$half >= $reach} {
    error [format "region %s is %.1f um wide, too wide for one column of clusters" $prefix [expr {2 * $half}]]
  }
  set pitch [expr {2 * sqrt($reach * $reach - $half * $half)}]
  set count [expr {int(ceil(($y1 - $y0) / $pitch))}]
  set step [expr {($y1 - $y0) / $count}]
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [list $prefix$index [expr {$x0 + $half}] [expr {$y0 + ($index + 0.5) * $step}]]
  }
  return $sites
}

lassign $columns west east
set sites [concat \
  [region_sites w $core_x0 [lindex $west 0] $core_y0 $core_y1 $spare_reach] \
  [region_sites c [lindex $west 2] [lindex $east 0] $core_y0 $core_y1 $spare_reach] \
  [region_sites e [lindex $east 2] $core_x1 $core_y0 $core_y1 $spare_reach]]
foreach column $columns index {0 1} {
  lassign $column x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  lappend sites [list n$index $x [expr {($y1 + $core_y1) / 2}]] [list s$index $x [expr {($core_y0 + $y0) / 2}]]
}

# cells of one cluster, widest first
proc cluster_cells {cluster inputs} {
  global spare_kinds spare_tie_low spare_tie_high spare_tie_fanout
  set cells {}
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${cluster}_${kind}_$index $master]
    }
  }
  set ties [expr {int(ceil(double($inputs) / $spare_tie_fanout))}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells [list spare_${cluster}_tielo_$index $spare_tie_low]
  }
  lappend cells [list spare_${cluster}_tiehi_0 $spare_tie_high]
  set widths {}
  foreach cell $cells {
    lappend widths [list {*}$cell [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]]
  }
  return [lsort -integer -decreasing -index 2 $widths]
}

proc tied_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {[string match SDFH* [$master getName]] && [$mterm getName] eq "CLK"} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

set inputs 0
foreach {kind master count} $spare_kinds {
  incr inputs [expr {$count * [llength [tied_inputs [[ord::get_db] findMaster $master]]]}]
}

# Cells go into spare_rows rows about the site with a gap as wide as each cell, so
# that legalization moves them little.
set report [open $::env(RESULTS_DIR)/spare_sites.rpt w]
puts $report [format "%-8s %9s %9s %6s" cluster "x (um)" "y (um)" cells]
set flops {}
set others {}
foreach site $sites {
  lassign $site cluster site_x site_y
  set cells [cluster_cells $cluster $inputs]
  set rows [lrepeat $spare_rows {}]
  set lengths [lrepeat $spare_rows 0]
  foreach cell $cells {
    set shortest 0
    for {set row 1} {$row < $spare_rows} {incr row} {
      if {[lindex $lengths $row] < [lindex $lengths $shortest]} {
        set shortest $row
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + 2 * [lindex $cell 2]}]
  }

  set first_row [expr {int(round(($site_y - $core_y0) / $row_height)) - $spare_rows / 2}]
  set made {}
  for {set index 0} {$index < $spare_rows} {incr index} {
    set y [ord::microns_to_dbu [expr {$core_y0 + ($first_row + $index) * $row_height}]]
    set x [expr {[ord::microns_to_dbu $site_x] - [lindex $lengths $index] / 2}]
    foreach cell [lindex $rows $index] {
      lassign $cell name master width
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set column [expr {int(round(($x - [$core xMin]) / double([ord::microns_to_dbu $site_width])))}]
      $inst setLocation [expr {[$core xMin] + $column * [ord::microns_to_dbu $site_width]}] $y
      $inst setPlacementStatus PLACED
      lappend made $inst
      incr x [expr {2 * $width}]
    }
  }

  # inputs on the cluster's low ties in turn, the flip-flops' clock on the clock net
  set low {}
  foreach inst $made {
    if {[[$inst getMaster] getName] eq $spare_tie_low} {
      set net [odb::dbNet_create $block [string map {tielo low} [$inst getName]]]
      [$inst findITerm L] connect $net
      lappend low $net
    }
  }
  set pin_count 0
  foreach inst $made {
    set master [$inst getMaster]
    foreach pin [tied_inputs $master] {
      [$inst findITerm $pin] connect [lindex $low [expr {$pin_count / $spare_tie_fanout}]]
      incr pin_count
    }
    if {[string match SDFH* [$master getName]]} {
      [$inst findITerm CLK] connect $clock_net
      lappend flops $inst
    } else {
      lappend others $inst
    }
  }
  foreach net $low {
    $net setDoNotTouch 1
  }
  puts $report [format "%-8s %9.3f %9.3f %6d" $cluster $site_x $site_y [llength $made]]
}
close $report

# Repair and resizing leave the spares alone. The flip-flops stay free until the clock
# tree is built, because the tree builder stops at a flip-flop it may not touch.
foreach inst $others {
  $inst setDoNotTouch 1
}
puts "spare clusters: [llength $sites], spare cells: [expr {[llength $flops] + [llength $others]}], flip-flops among them: [llength $flops]"

global_connect
check_supplies 0
write_db $::env(OUTPUT_DB)
