source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints
report_cells_by_unit $::env(RESULTS_DIR)/synth_cells_by_unit.rpt

# die and core
set site [find_site $site_name]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros at the outline's places
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_places]} {
  error "expected [llength $macro_places] $macro_master instances, found [llength $macros]"
}
foreach name $macros place $macro_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
check_macros

# The tall outline's pins stand where release 1.2 has them, so that the first SoC's
# floorplan does not change. They were placed by the pin placer up to release 1.2, whose
# placement follows the netlist, so a rebuilt netlist would move them.
if {$pin_places ne ""} {
  source [file join [file dirname [info script]] $pin_places]
}

# the other outlines' pins in their groups; a group names whole buses, or bits low to
# high as name[low:high]
proc ports_of {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set low 0
  set high inf
  regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> name low high
  set bits {}
  foreach port [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$port getName] -> bit] && $bit >= $low && $bit <= $high} {
      lappend bits [list $bit [$port getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name for the pin plan"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_edge_pin {name edge layer along} {
  global die_width die_height
  set depth 0.042
  switch $edge {
    south { place_pin -pin_name $name -layer $layer -location [list $along $depth] -pin_size {0.024 0.084} }
    north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - $depth}]] -pin_size {0.024 0.084} }
    west  { place_pin -pin_name $name -layer $layer -location [list $depth $along] -pin_size {0.084 0.024} }
    east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $depth}] $along] -pin_size {0.084 0.024} }
  }
}

foreach group $pin_groups {
  lassign $group edge layer along pitch names
  foreach name $names {
    foreach port [ports_of $name] {
      place_edge_pin $port $edge $layer $along
      set along [expr {$along + $pitch}]
    }
  }
}

# each main chain's scan ports at the height of its strip, on the M4 tracks
if {[info exists scan_pin_heights]} {
  set track 0.048
  set chain 0
  foreach height $scan_pin_heights {
    set along [expr {0.012 + round(($height - 0.012) / $track) * $track}]
    place_edge_pin "scan_in\[$chain\]" $scan_edge M4 $along
    place_edge_pin "scan_out\[$chain\]" $scan_edge M4 [expr {$along + 10 * $track}]
    incr chain
  }
}

foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[llength [$port getBPins]] != 1} {
    error "port [$port getName] has [llength [$port getBPins]] pins, not one placed pin"
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]
check_supplies

write_db $::env(OUTPUT_DB)
