source [file join [file dirname [info script]] load.tcl]

# one corner alone in the session, with that corner's derates
set model_corner $::env(MODEL_CORNER)
set model_mode $::env(MODEL_MODE)
set model $::env(RESULTS_DIR)/model_${model_corner}_$model_mode
set ::env(SIGNOFF_CORNER) $model_corner
read_libraries [list $model_corner]
read_db $::env(INPUT_DB)

# The model would count the ports' driving cell into every arc, so it is written from a
# copy of the mode's constraints without the set_driving_cell line.
set stream [open $::env(MODE_SDC)]
set lines [split [read -nonewline $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$::env(MODE_SDC) sets no driving cell"
}
set ::env(SDC_FILE) $model.sdc
set stream [open $::env(SDC_FILE) w]
puts $stream [join $kept \n]
close $stream

read_constraints
read_tree_constraints [list read_spef $::env(INPUT_SPEF)]
report_corner_slacks $model.corners.rpt

# The block's own timing at a few ports, which the check of the model repeats on it. Shift
# times the chain ports, and the read data still leaves its registers as in functional use.
set samples {
  func  {max from ret_data* min from ret_data* max to axi_rdata* min to axi_rdata*}
  shift {max from scan_in* min from scan_in* max to scan_out* min to scan_out* max to axi_rdata* min to axi_rdata*}
}
if {![dict exists $samples $model_mode]} {
  error "no compared ports for mode $model_mode"
}
set stream [open $model.ports.rpt w]
foreach {side direction ports} [dict get $samples $model_mode] {
  set path [lindex [find_timing_paths -path_delay $side -$direction [get_ports $ports] -sort_by_slack] 0]
  if {$path eq ""} {
    error "$model_mode at $model_corner times no path $direction $ports"
  }
  set points [get_property $path points]
  if {$direction eq "from"} {
    set port [get_full_name [get_property $path startpoint]]
    set clock [get_name [get_property $path startpoint_clock]]
    set point [lindex $points 0]
  } else {
    set port [get_full_name [get_property $path endpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    set point [lindex $points end]
  }
  puts $stream [list $side $direction $port $clock [get_property $point arrival] [get_property $path slack]]
}
close $stream

# the library carries the views' stem, and its cell the design's name
write_timing_model -corner [string tolower $model_corner] -library_name $::env(VIEW_STEM)_${model_corner}_$model_mode $::env(VIEW)
