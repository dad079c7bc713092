source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)

# SLVT comes in only behind the timing repair of detailed placement
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The read multiplexer and the write data fan out in the channels between the macro
# columns, so the placer keeps the channel part empty for the buffers that repair adds
# there and sends other logic round it. A channel runs from a mirrored macro's pins to the
# nearest macro east of it. The blockages serve this placement alone.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set spans [dict create]
foreach west $macros {
  if {[$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  set east_edge {}
  foreach east $macros {
    set east_box [$east getBBox]
    if {[$east getOrient] eq "MY" || [$east_box xMin] < [$west_box xMax]} continue
    if {[$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} continue
    set east_edge [expr {$east_edge eq "" ? [$east_box xMin] : min($east_edge, [$east_box xMin])}]
  }
  if {$east_edge eq ""} continue
  set key [list [$west_box xMax] $east_edge]
  if {[dict exists $spans $key]} {
    lassign [dict get $spans $key] bottom top
    dict set spans $key [list [expr {min($bottom, [$west_box yMin])}] [expr {max($top, [$west_box yMax])}]]
  } else {
    dict set spans $key [list [$west_box yMin] [$west_box yMax]]
  }
}
set channels {}
dict for {key extent} $spans {
  set channel [odb::dbBlockage_create [ord::get_db_block] [lindex $key 0] [lindex $extent 0] [lindex $key 1] [lindex $extent 1]]
  $channel setMaxDensity $channel_density
  lappend channels $channel
}

# Buffering waits for the stitched chains, so the placer only moves cells.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
global_connect
check_supplies 0
report_cells_by_unit $::env(RESULTS_DIR)/global_cells_by_unit.rpt

write_db $::env(OUTPUT_DB)
