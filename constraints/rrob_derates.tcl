# corner from the timer's session
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
  set roles {SS slow WC slow TT typical TC typical FF fast BC fast}
  set corner_role [expr {[dict exists $roles $::env(SIGNOFF_CORNER)] ? [dict get $roles $::env(SIGNOFF_CORNER)] : "unknown"}]
} else {
  set corner_role slow
}
if {$corner_role ni {slow typical fast}} {
  error "rrob_derates.tcl: SIGNOFF_ROLE or SIGNOFF_CORNER names no slow, typical or fast corner"
}

# ocv and aging
# The 4% late aging derate is applied at slow and typical, where setup needs it, and left out at fast.
# OpenSTA's late derate also stretches the capture clock of a hold check, so hold at slow and typical
# keeps the aging derate on the unshared part of the capture clock. That only makes hold harder, and
# hold at fast is checked without it.
set aging [expr {$corner_role eq "fast" ? 0.0 : 0.04}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay [expr {1.05 + $aging}]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram macro, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay [expr {1.10 + $aging}] [get_lib_cells */fakeram7_64x256]
