source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)

# SLVT comes in only behind the timing repair of detailed placement
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The read multiplexer and the write data fan out in the channel between the macro
# columns, so the placer keeps the channel part empty for the buffers that repair adds
# there and sends other logic round it. The blockage serves this placement alone.
set west_edge {}
set east_edge {}
set bottom {}
set top {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {$west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {$east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin])}]
  }
  set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
  set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
}
set channel [odb::dbBlockage_create [ord::get_db_block] $west_edge $bottom $east_edge $top]
$channel setMaxDensity $channel_density

# Buffering waits for the stitched chains, so the placer only moves cells.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
odb::dbBlockage_destroy $channel
global_connect
check_supplies 0
report_cells_by_unit $::env(RESULTS_DIR)/global_cells_by_unit.rpt

write_db $::env(OUTPUT_DB)
