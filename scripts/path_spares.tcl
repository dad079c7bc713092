# Worst setup paths of a final database at one corner, with their length and the spare
# cells beside them, one line a path. Run from the repository root (make path-spares) with
# INPUT_DB, INPUT_SPEF, RESULTS_DIR, CORNER, PATHS and REPORT besides the flow's own variables.
source flow/load.tcl

set ::env(SIGNOFF_CORNER) $::env(CORNER)
read_libraries [list $::env(CORNER)]
read_db $::env(INPUT_DB)
read_constraints
read_tree_constraints [list read_spef $::env(INPUT_SPEF)]

set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spares [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [lindex [split [$inst getName] _] 1]]
  }
}

# spare cells within a distance of a point, their clusters, and the nearest one
proc spares_near {x y reach} {
  global spares
  set count 0
  set nearest 1e12
  set clusters {}
  foreach spare $spares {
    lassign $spare sx sy cluster
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $reach} {
      incr count
      dict set clusters $cluster 1
    }
  }
  return [list $count $nearest [dict keys $clusters]]
}

set reach [ord::microns_to_dbu 3.0]
set points [open $::env(REPORT).points w]
set stream [open $::env(REPORT) w]
puts $stream [join {slack_ps start end cells length_um detour spares_3um nearest_spare_um clusters x0_um y0_um x1_um y1_um} \t]
foreach path [find_timing_paths -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack] {
  set places {}
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      set term [$block findBTerm $name]
      set box [[lindex [$term getBPins] 0] getBBox]
      lappend places [list [$box xMin] [$box yMin]]
      continue
    }
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend places [list $x $y]
    dict set cells [[$iterm getInst] getName] 1
    puts $points [format "%.1f\t%.2f\t%.2f" [get_property $path slack] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set length 0
  set near 0
  set nearest 1e12
  set touched [dict create]
  foreach place $places {
    if {[info exists previous]} {
      incr length [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
    }
    set previous $place
    lassign [spares_near {*}$place $reach] count distance clusters
    foreach cluster $clusters {
      dict set touched $cluster 1
    }
    incr near $count
    set nearest [expr {min($nearest, $distance)}]
  }
  unset previous
  lassign [lindex $places 0] x0 y0
  lassign [lindex $places end] x1 y1
  set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  set bounds [lmap value [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] {format %.1f [ord::dbu_to_microns $value]}]
  puts $stream [join [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [dict size $cells] \
    [format %.1f [ord::dbu_to_microns $length]] [format %.2f [expr {$direct > 0 ? double($length) / $direct : 0}]] \
    $near [expr {[llength $spares] ? [format %.1f [expr {$nearest / double([$block getDefUnits])}]] : "none"}] \
    [expr {[dict size $touched] ? [join [dict keys $touched] ,] : "-"}] {*}$bounds] \t]
}
close $stream
close $points
