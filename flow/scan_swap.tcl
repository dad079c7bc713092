source [file join [file dirname [info script]] load.tcl]

open_stage $::env(INPUT_DB)
set block [ord::get_db_block]

# synchronizer stages stay plain flip-flops
set stream [open $::env(SYNCHRONIZERS)]
set keep [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set keep $name 1
}
close $stream

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# The twin has two pins more, so the cell is made anew under its name.
proc swap_to_scan {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

set swapped 0
set kept 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_(\w+)$} $master -> base flavour]} continue
  if {[dict exists $keep [string map {\\ {}} [$inst getName]]]} {
    incr kept
    continue
  }
  if {![dict exists $scan_twin $base]} {
    lappend others "[$inst getName] $master"
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
  swap_to_scan $inst $twin $scan_enable
  incr swapped
}
puts "scan flip-flops: $swapped, synchronizer stages kept: $kept"
if {[llength $others]} {
  error "flip-flops without a scan twin: [lrange $others 0 9]"
}
if {$kept != [dict size $keep]} {
  error "[dict size $keep] synchronizer stages listed, $kept found"
}

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
