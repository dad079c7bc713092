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

# macro columns
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "expected eight $macro_master instances, found [llength $macros]"
}
set master [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set column_bottom [expr {$core_margin + ($core_height - $column_height) / 2}]
set column_top [expr {$column_bottom + $column_height}]
set west_x [expr {$core_margin + $control_width}]
set east_x [expr {$west_x + $macro_width + $channel_width}]
set east_strip [expr {$core_margin + $core_width - $east_x - $macro_width}]
puts "control [format %.2f $control_width] um, channel [format %.2f $channel_width] um, east strip [format %.2f $east_strip] um"

# the first four banks stack in the west column, top down, mirrored so that their pins face the channel
foreach name $macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 4}]
  set y [expr {$column_top - ($index % 4 + 1) * $macro_height - ($index % 4) * $macro_gap}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}
check_macros

# Pins stand where release 1.2 has them, so that the SoC's floorplan does not change.
# They were placed by the pin placer up to release 1.2 (west AXI, east scheduler, north
# registers, scan, clocks and resets); its placement follows the netlist, so a rebuilt
# netlist would move them.
source [file join [file dirname [info script]] pin_places.tcl]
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
