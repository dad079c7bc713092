# corner from the timer's session
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
  set corner_role [dict get {SS slow WC slow TT typical TC typical FF fast BC fast} $::env(SIGNOFF_CORNER)]
} else {
  set corner_role slow
}
if {$corner_role ni {slow typical fast}} {
  error "rrob_derates.tcl: corner role '$corner_role' is none of slow, typical, fast"
}

# ocv and aging
# The 4% aging derate is late only and stays in at slow and typical, where it is wanted for setup.
# OpenSTA applies one late derate to setup launch paths and to the capture clock of hold checks alike,
# so hold at slow also sees it on the unshared part of the capture clock, which is pessimistic by 4% of
# that branch. Hold is signed at fast, where no aging derate is applied.
set aging [expr {$corner_role eq "fast" ? 0.0 : 0.04}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay [expr {1.05 + $aging}]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram macro, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay [expr {1.10 + $aging}] [get_lib_cells */fakeram7_64x256]
