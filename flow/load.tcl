source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count $::env(NUM_CORES)

proc read_libraries {{corners {}}} {
  global cell_lefs corner macro_master
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef_dir/$lef
  }
  read_lef $lef_dir/$macro_master.lef

  # one corner unnamed, or several by name; the macro has one view for all of them
  if {$corners eq ""} {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    return
  }
  # With hold_fast_derates each corner is a scene with a mode of its own, whose constraints
  # are read with that corner's derates (read_constraints).
  if {$::hold_fast_derates && [llength $corners] > 1} {
    set ::scene_corners $corners
    foreach name $corners {
      foreach lib [corner_libraries $name [expr {$name ne [lindex $corners 0]}]] {
        read_liberty $lib
        lappend ::scene_libraries($name) $lib
      }
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach name $corners {
    foreach lib [corner_libraries $name [expr {$name ne [lindex $corners 0]}]] {
      read_liberty -corner [string tolower $name] $lib
    }
  }
}

# The flow's constraints in one mode for each scene, each read with its corner's derates,
# so that hold at FF is timed without the aging that the sign-off leaves out there. The
# scenes are made with the first modes.
proc read_scene_constraints {{propagated 0}} {
  foreach name $::scene_corners {
    set mode [string tolower $name]
    set_mode $mode
    if {$propagated} {
      set_propagated_clock [all_clocks]
    }
    set ::env(SIGNOFF_CORNER) $name
    read_sdc -mode $mode $::env(SDC_FILE)
    set_mode $mode
    macro_hold_margin
  }
  unset ::env(SIGNOFF_CORNER)
  if {![info exists ::scenes_made]} {
    foreach name $::scene_corners {
      define_scene [string tolower $name] -mode [string tolower $name] -liberty $::scene_libraries($name)
    }
    set ::scenes_made 1
  }
  set_mode [string tolower [lindex $::scene_corners 0]]
}

# A library name can be read once in a session, so later corners get a run-time
# copy of the macro's view under a name of their own.
proc corner_libraries {name {renamed 0}} {
  global flavours macro_master
  set libs {}
  foreach flavour $flavours {
    lappend libs {*}[lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_${name}_nldm_*.lib*]]
  }
  set view $::env(LIB_DIR)/$macro_master.lib
  if {$renamed} {
    set stream [open $view]
    set text [read $stream]
    close $stream
    if {![regsub "library\\s*\\(\\s*$macro_master\\s*\\)" $text "library (${macro_master}_$name)" text]} {
      error "$view has no library $macro_master"
    }
    set view $::env(RESULTS_DIR)/${macro_master}_$name.lib
    set stream [open $view w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend libs $view
  return $libs
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc read_constraints {} {
  global dont_use_cells
  if {[info exists ::scene_corners]} {
    read_scene_constraints
  } else {
    read_sdc $::env(SDC_FILE)
    macro_hold_margin
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $dont_use_cells
}

# The sign-off reads hold at the macros' data pins up to a few picoseconds under the flow,
# more than at the registers, so the flow asks those pins for more hold than the rest.
# An uncertainty set on a pin replaces the clock's for both checks, so the setup side is
# set again at the constraints' value.
proc macro_hold_margin {} {
  global macro_master macro_clock_pin macro_hold_uncertainty macro_setup_uncertainty
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] -filter "name == $macro_clock_pin"]
  if {[llength $pins] == 0} {
    error "no $macro_master clock pin to give the macros' hold margin"
  }
  set_clock_uncertainty -setup $macro_setup_uncertainty $pins
  set_clock_uncertainty -hold $macro_hold_uncertainty $pins
}

# A clock net over the limit has its driving buffer or clock gate sized up along its list
# until the net meets the limit. A net that the largest size leaves over it, or whose
# driver is in neither list, is reported and left to the clock-net slew check.
proc size_clock_drivers {nets limit parasitics} {
  global clock_buffers clock_gate_sizes
  set sized 0
  foreach net $nets {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set worst [clock_net_slew $net]
    if {$worst <= $limit} continue
    set sizes {}
    foreach list [list $clock_buffers $clock_gate_sizes] {
      if {$driver ne "" && [lsearch $list [[$driver getMaster] getName]] >= 0} {
        set sizes [lrange $list [lsearch $list [[$driver getMaster] getName]] end]
      }
    }
    if {[llength $sizes] == 0} {
      puts [format "warning: clock net %s is %.1f ps at its pins, over %s ps, and has no clock buffer or gate to size" [$net getName] $worst $limit]
      continue
    }
    foreach cell $sizes {
      if {$cell ne [[$driver getMaster] getName]} {
        replace_cell [get_cells [$driver getName]] $cell
        uplevel #0 $parasitics
        incr sized
      }
      set worst [clock_net_slew $net]
      if {$worst <= $limit} break
    }
    puts [format "%s drives %s as %s, %.1f ps at the pins" [$driver getName] [$net getName] [[$driver getMaster] getName] $worst]
    if {$worst > $limit} {
      puts [format "warning: %s is %.1f ps at its pins with the largest size, over %s ps" [$net getName] $worst $limit]
    }
  }
  return $sized
}

proc clock_net_slew {net} {
  set worst 0
  foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Setup repair may turn to SLVT where LVT and RVT leave a miss, but never to the cells that the
# dont-use list bars in every flavour, and slew and hold repair after it keep to LVT and RVT.
proc repair_setup_with_slvt {margin} {
  global dont_use_cells
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $margin
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# The write-data bus leaves its register through slew repair's buffer trees with several
# hundred picoseconds to spare, and setup repair would rebuild those trees. Their nets are
# held while setup is repaired, and freed again for hold and slew repair.
proc hold_bus_trees {} {
  global slack_buses
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $slack_buses {
      if {[string match $pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
  set held {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  puts "holding [llength $held] nets of the slack buses while setup is repaired"
  return $held
}

proc free_bus_trees {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# buffers, inverters and delay cells of the slack buses' trees
proc bus_tree_cells {} {
  global slack_buses
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $slack_buses {
      if {[string match $pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
  set cells {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Beside a macro column the rails stop at the halo, and a strap over the halo lands no
# stack, so each rail there is fed from one end only, at the first strap of its net away
# from the column. The rails also end at the core's west and east edges. Each band runs
# from such an edge, away from the column or into the core, to the farther of the two
# nets' first straps, as x0 x1 side and, where the macros stand in a band across the
# core (driver_bands of macro_rows), the rows beside its macro.
proc one_ended_bands {} {
  global driver_bands macro_halo macro_master
  set block [ord::get_db_block]
  set straps [dict create VDD {} VSS {}]
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        dict lappend straps $supply [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set edges {}
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    lappend edges [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] -1] [list [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] 1]
  }

  # an edge that another macro's keep-out adjoins has no rails beside it
  if {$driver_bands eq "macro_rows"} {
    set edges {}
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      foreach {edge_x side} [list $x0 -1 $x1 1] {
        set beyond [expr {$edge_x + $side * 0.1}]
        set covered 0
        foreach other $keepouts {
          lassign $other ox0 oy0 ox1 oy1
          if {$other ne $keepout && $beyond > $ox0 && $beyond < $ox1 && ($y0 + $y1) / 2 > $oy0 && ($y0 + $y1) / 2 < $oy1} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend edges [list $edge_x $side $y0 $y1]
        }
      }
    }
  }
  set core [$block getCoreArea]
  lappend edges [list [ord::dbu_to_microns [$core xMin]] 1] [list [ord::dbu_to_microns [$core xMax]] -1]

  set bands {}
  foreach edge [lsort -unique $edges] {
    lassign $edge edge_x side rows_y0 rows_y1
    set target {}
    foreach supply {VDD VSS} {
      set first {}
      foreach strap_x [dict get $straps $supply] {
        if {($strap_x - $edge_x) * $side <= 0} continue
        if {$first eq "" || abs($strap_x - $edge_x) < abs($first - $edge_x)} {
          set first $strap_x
        }
      }
      if {$first eq ""} {
        error "no $supply strap on M9 beside the rail edge at [format %.2f $edge_x] um"
      }
      if {$target eq "" || abs($first - $edge_x) > abs($target - $edge_x)} {
        set target $first
      }
    }
    lappend bands [list $edge_x $target $side {*}[expr {$rows_y0 eq "" ? {} : [list $rows_y0 $rows_y1]}]]
  }
  return $bands
}

# Each cell whose centre lies in a band moves onto the band's far strap, and the
# legalizer then places it. Returns the number moved.
proc move_out_of_bands {insts bands} {
  set moved 0
  foreach inst $insts {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set cell_x [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] + $width / 2}]
    set cell_y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    foreach band $bands {
      lassign $band edge_x target side rows_y0 rows_y1
      if {$rows_y0 ne "" && ($cell_y < $rows_y0 || $cell_y > $rows_y1)} continue
      if {($cell_x - $edge_x) * $side > 0 && ($target - $cell_x) * $side > 0} {
        $inst setLocation [ord::microns_to_dbu [expr {$target - $width / 2}]] [lindex [$inst getLocation] 1]
        incr moved
        break
      }
    }
  }
  return $moved
}


# Hold repair alone may use the kit's delay cells, which the dont-use list bars from
# every other step.
proc repair_hold {margin} {
  global hold_cells
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use [get_lib_cells $hold_cells]
}

proc open_stage {db {corners {}}} {
  read_libraries $corners
  read_db $db
  read_constraints
}

# every data endpoint must be timed
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[regexp -line {^Warning: (.*)$} $text line]} {
    error "constraints leave endpoints untimed ($line), see $report"
  }
}

# the grid is judged only where cells stand legally in rows
proc check_supplies {{grid 1}} {
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are not connected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc report_timing_summary {prefix} {
  report_worst_slack -max -digits 1 > $prefix.wns.rpt
  report_tns -digits 1 > $prefix.tns.rpt
  report_worst_slack -min -digits 1 > $prefix.hold.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $prefix.ends.rpt
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $prefix.worst.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  report_design_area
}

# the worst path from each of the worst start points, for the RTL owners: slack, cells in
# between, logic cells among them (buffers and inverters left out), start and end
proc report_worst_paths {file count} {
  set stream [open $file w]
  puts $stream [format "%8s %5s %5s  %-60s %s" slack cells logic start end]
  set starts {}
  set corner {}
  if {[llength [sta::corners]] > 1} {
    set corner [list -corner [[lindex [sta::corners] 0] name]]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack {*}$corner] {
    set start [get_full_name [get_property $path startpoint]]
    if {$start in $starts} continue
    lappend starts $start
    if {[llength $starts] > $count} break
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        lappend cells $cell
      }
    }
    set inner 0
    set logic 0
    foreach cell [lsort -unique $cells] {
      set master [get_property $cell ref_name]
      if {[string match {SDF*} $master] || [string match {DFF*} $master] || [string match {fakeram*} $master]} continue
      incr inner
      if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
        incr logic
      }
    }
    puts $stream [format "%8.1f %5d %5d  %-60s %s" [get_property $path slack] $inner $logic \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $stream
}

proc report_threshold_mix {file limit} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set share [expr {double([dict get $counts SL]) / $total}]
  set stream [open $file w]
  dict for {flavour count} $counts {
    puts $stream [format "%-4s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $stream
  if {$share > $limit} {
    error [format "SLVT is %.1f%% of the cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  }
}

# cells by the unit that their names start with; cells that the flow adds have names of its own
proc report_cells_by_unit {file} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
      set unit [expr {[regexp {^_[0-9]+_$} $name] ? "(top level)" : "(added)"}]
    }
    dict incr counts $unit
  }
  set stream [open $file w]
  set total 0
  foreach unit [lsort [dict keys $counts]] {
    puts $stream [format "%-16s %7d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
  }
  puts $stream [format "%-16s %7d" total $total]
  close $stream
}

# worst setup and hold at each corner of the session
proc report_corner_slacks {file} {
  set stream [open $file w]
  puts $stream [format "%-8s %10s %10s" corner "setup (ps)" "hold (ps)"]
  foreach corner [sta::corners] {
    set name [$corner name]
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $name -group_path_count 1]
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      # a stage that reports slacks has timed endpoints, so a corner without a path is a
      # session that lost its constraints or libraries, not a pass
      if {$worst eq ""} {
        error "corner $name has no $side path to report"
      }
      lappend slacks [format %.1f $worst]
    }
    puts $stream [format "%-8s %10s %10s" $name {*}$slacks]
  }
  close $stream
}

# options of the tool's own for a command, given by the tool layer
proc tool_options {command} {
  if {[info exists ::tool_options] && [dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

# skew and latency of the clocks, at each corner alone
proc report_clock_corners {prefix} {
  foreach corner [sta::corners] {
    set name [$corner name]
    report_clock_skew -scenes $name -digits 1 > $prefix.$name.skew.rpt
    report_clock_latency -scenes $name -digits 1 > $prefix.$name.latency.rpt
  }
}

# The SDC is read again behind the tree, with wires estimated, so that port budgets
# count from the mean clock arrival at the registers. A load set after the estimate is timed wrongly,
# so the estimate is made again.
proc read_tree_constraints {parasitics} {
  global clock_rc_layer
  set ::clock_tree_built 1
  if {[info exists ::scene_corners]} {
    foreach name $::scene_corners {
      set_mode [string tolower $name]
      set_propagated_clock [all_clocks]
    }
    set_wire_rc -clock -layer $clock_rc_layer
    uplevel #0 $parasitics
    read_scene_constraints 1
    uplevel #0 $parasitics
    return
  }
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_rc_layer
  uplevel #0 $parasitics
  read_sdc $::env(SDC_FILE)
  macro_hold_margin
  uplevel #0 $parasitics
}

# Parasitics of the design in memory. The flow's own extraction reads about 6% more wire
# capacitance than the sign-off's from the same rules (record 041), so with
# signoff_extraction set a DEF of the design is extracted as the sign-off does it, in a
# session of its own.
proc extract_layout {spef} {
  global signoff_extraction flow_dir
  if {!$signoff_extraction} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    return
  }
  set def [file rootname $spef]_extracted.def
  file delete -force $spef
  write_def $def
  set ::env(DEF) $def
  set ::env(SPEF_OUT) $spef
  if {[catch {exec -ignorestderr {*}$::env(EXTRACT_RUN) [file join $flow_dir extract.tcl] > [file rootname $spef]_extract.log 2>@1} message]} {
    error "the extraction of $def failed ($message), see [file rootname $spef]_extract.log"
  }
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "the extraction wrote no SPEF at $spef, see [file rootname $spef]_extract.log"
  }
}

# markers in a report of the router's checks; the router writes the report at the end of
# every detailed route, empty when nothing is left, so a missing or unreadable report stops
# the stage rather than count as no markers
proc count_markers {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "the router's check report $file is missing or unreadable"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  # every marker in the report starts with its type, so text that is not blank with no
  # marker is a report that this count can't read
  if {$count == 0 && [string trim $text] ne ""} {
    error "the router's check report $file holds text but no marker that this count reads"
  }
  return $count
}

# a limit on data slew in every mode, in place of the constraints' own
proc set_data_slew_limit {limit} {
  set modes [expr {[info exists ::scene_corners] ? [lmap name $::scene_corners {string tolower $name}] : {{}}}]
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    set_max_transition -data_path $limit [all_clocks]
    set_max_transition $limit [current_design]
  }
  if {[info exists ::scene_corners]} {
    set_mode [string tolower [lindex $::scene_corners 0]]
  }
}

# pins over their slew, capacitance or fanout limit
proc count_limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
