# laypnr hook: the end checks that suit each stage, then the stage's script.
# Setup and limits wait for the clock tree, the grid for legal places, and every
# endpoint is timed only once the chains are stitched.
set stage_checks {
  floorplan    {power_grid}
  scan_swap    {power_grid}
  place        {clocked}
  scan_stitch  {clocked timed}
  detail_place {placement power_grid clocked timed}
}
check_run [dict get $stage_checks $::env(FLOW_STAGE)]
source flow/$::env(FLOW_STAGE).tcl
