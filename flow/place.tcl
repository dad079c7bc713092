source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)

# SLVT comes in only behind the timing repair of detailed placement
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Buffering waits for the stitched chains, so the placer only moves cells.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
global_connect
check_supplies 0
report_cells_by_unit $::env(RESULTS_DIR)/global_cells_by_unit.rpt

write_db $::env(OUTPUT_DB)
