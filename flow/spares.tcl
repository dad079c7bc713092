source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [find_site $site_name]
set site_width [ord::dbu_to_microns [$site getWidth]]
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
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net for the spare flip-flops"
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
set columns [lsort -real -index 0 [dict values $columns]]

# cluster sites: a column of clusters down the channel and the east strip, then one
# above and one below each macro column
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

# The control region's critical logic fills its middle, so its clusters stand in two
# columns near its edges, spare_edge_inset inside them, the east column staggered by half
# a pitch. The pitch is the widest that keeps every point of the region within reach.
proc edge_sites {prefix x0 x1 y0 y1 reach inset edge} {
  set west_x [expr {$x0 + $inset}]
  set east_x [expr {$x1 - $inset}]
  for {set count 1} {$count < 64} {incr count} {
    set step [expr {($y1 - $y0) / $count}]
    set sites {}
    for {set index 0} {$index < $count} {incr index} {
      lappend sites [list $prefix$index $west_x [expr {$y0 + ($index + 0.5) * $step}]]
    }
    for {set index 0} {$index <= $count} {incr index} {
      set y [expr {min(max($y0 + $index * $step, $y0 + $edge), $y1 - $edge)}]
      lappend sites [list $prefix[expr {$count + $index}] $east_x $y]
    }
    set farthest 0.0
    for {set y $y0} {$y <= $y1} {set y [expr {$y + 0.5}]} {
      for {set x $x0} {$x <= $x1} {set x [expr {$x + 0.5}]} {
        set nearest 1e9
        foreach site $sites {
          set nearest [expr {min($nearest, hypot([lindex $site 1] - $x, [lindex $site 2] - $y))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
      }
    }
    if {$farthest <= $reach} {
      puts [format "region %s: %d clusters, every point within %.2f um" $prefix [llength $sites] $farthest]
      return $sites
    }
  }
  error "region $prefix can't be reached with two columns of clusters"
}

proc transposed {sites} {
  return [lmap site $sites {list [lindex $site 0] [lindex $site 2] [lindex $site 1]}]
}

if {$spare_layout eq "columns"} {
  if {[llength $columns] != 2} {
    error "the spares expect two macro columns, found [llength $columns]"
  }
  lassign $columns west east
  set sites [concat \
    [edge_sites w $core_x0 [lindex $west 0] $core_y0 $core_y1 $spare_reach $spare_edge_inset \
      [expr {$spare_rows * $row_height / 2.0}]] \
    [region_sites c [lindex $west 2] [lindex $east 0] $core_y0 $core_y1 $spare_reach] \
    [region_sites e [lindex $east 2] $core_x1 $core_y0 $core_y1 $spare_reach]]
  foreach column $columns index {0 1} {
    lassign $column x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    lappend sites [list n$index $x [expr {($y1 + $core_y1) / 2}]] [list s$index $x [expr {($core_y0 + $y0) / 2}]]
  }
} elseif {$spare_layout eq "rows"} {
  # The macros stand in one band across the core. The control band below it takes two
  # staggered rows of clusters near its edges, the north strip one row, and each gap
  # between the columns and at the band's ends one column. A cluster's cells run about
  # 5 um along its rows, so the rows keep their clusters that far inside the core's ends.
  set band_y0 [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 1}]]
  set band_y1 [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 3}]]
  set sites [concat \
    [transposed [edge_sites w $core_y0 $band_y0 $core_x0 $core_x1 $spare_reach $spare_edge_inset 5.0]] \
    [transposed [region_sites n $band_y1 $core_y1 $core_x0 $core_x1 $spare_reach]]]
  set gap_x0 $core_x0
  set index 0
  foreach column [concat $columns [list [list $core_x1 0 $core_x1 0]]] {
    set gap_x1 [lindex $column 0]
    if {$gap_x1 - $gap_x0 > 2 * $spare_edge_inset} {
      lappend sites {*}[region_sites g${index}_ $gap_x0 $gap_x1 $band_y0 $band_y1 $spare_reach]
      incr index
    }
    set gap_x0 [expr {max($gap_x0, [lindex $column 2])}]
  }
} else {
  error "no spare layout $spare_layout"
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

# A spare flip-flop is a scan cell like the others: SE on scan_en, SI and QN on a chain
# once the chains are stitched, and only D on a tie.
proc tied_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {[string match SDFH* [$master getName]] && [$mterm getName] in {CLK SE SI}} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

set inputs 0
foreach {kind master count} $spare_kinds {
  incr inputs [expr {$count * [llength [tied_inputs [[ord::get_db] findMaster $master]]]}]
}

# The clusters are placed before global placement and stay FIRM, so the placer puts the
# logic round them. Each cluster takes spare_rows rows about its site, with a gap as wide
# as each cell, on free sites between the taps in the rows' own orientation.
set site_dbu [$site getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [ord::microns_to_dbu $macro_halo]
    incr x0 -$halo
    incr x1 $halo
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
  } else {
    set y0 [$box yMin]
    set y1 [$box yMax]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      dict lappend occupied [$row_box yMin] [list $x0 $x1]
    }
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# first free x at or after x for a cell of width in the row at y
proc free_place {y x width} {
  global occupied core site_dbu
  set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / $site_dbu)) * $site_dbu}]
  set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {[$core xMin] + int(ceil(double($x1 - [$core xMin]) / $site_dbu)) * $site_dbu}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$core xMax]} {
    error "no room for a spare in the row at [ord::dbu_to_microns $y] um"
  }
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  return $x
}

set report [open $::env(RESULTS_DIR)/spare_sites.rpt w]
puts $report [format "%-8s %9s %9s %6s" cluster "x (um)" "y (um)" cells]
set flops {}
set others {}
foreach site_entry $sites {
  lassign $site_entry cluster site_x site_y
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
      set x [free_place $y $x $width]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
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
      [$inst findITerm SE] connect $scan_enable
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

# Repair and resizing leave the spares alone. The clock tree stage frees the flip-flops
# while it builds the tree, because the tree builder stops at a flip-flop it may not touch.
foreach inst [concat $flops $others] {
  $inst setDoNotTouch 1
}
puts "spare clusters: [llength $sites], spare cells: [expr {[llength $flops] + [llength $others]}], flip-flops among them: [llength $flops]"

global_connect
check_supplies 0
write_db $::env(OUTPUT_DB)
