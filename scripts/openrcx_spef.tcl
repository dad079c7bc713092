proc fail {message} {
  puts "FAIL openrcx-spef: $message"
  exit 1
}

foreach name {DEF SPEF_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(DEF)]} {
  fail "no DEF at $::env(DEF)"
}
set lef_dir $::env(PLATFORM_DIR)/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's via values,
# which set_layer_rc states in kilohms.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
      fail "setRC.tcl names a via layer $layer that the LEF lacks"
    }
    $found setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  fail "setRC.tcl gives no via resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
if {![file isfile $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  fail "no SPEF written at $::env(SPEF_OUT)"
}
puts "openrcx-spef: $::env(SPEF_OUT), $cuts cut layers given resistance"
