proc fail {message} {
  puts "FAIL extract-spef: $message"
  exit 1
}

foreach name {INPUT_DB SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(INPUT_DB)]} {
  fail "no database at $::env(INPUT_DB)"
}
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source [file join $flow_dir load.tcl]
read_libraries
read_db $::env(INPUT_DB)

# cut resistances in ohms, as LAYER OHMS pairs, set on the technology before extraction
if {[info exists ::env(CUT_OHMS)] && $::env(CUT_OHMS) ne ""} {
  foreach {layer ohms} $::env(CUT_OHMS) {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
      fail "no layer $layer"
    }
    $found setResistance $ohms
  }
}
if {[info exists ::env(MODEL_INDEX)] && $::env(MODEL_INDEX) ne ""} {
  define_process_corner -ext_model_index $::env(MODEL_INDEX) X
}
set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$options
write_spef $::env(SPEF_OUT)
if {![file isfile $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  fail "no SPEF written at $::env(SPEF_OUT)"
}
puts "extract-spef: $::env(SPEF_OUT) with options {$options} and cut resistances {[expr {[info exists ::env(CUT_OHMS)] ? $::env(CUT_OHMS) : ""}]}"
