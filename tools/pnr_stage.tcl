# laypnr hook: the end checks that suit each stage, then the stage's script.
# Setup and limits wait for the clock tree, the grid for legal places, and every
# endpoint is timed only once the chains are stitched. The hand-off stages change
# nothing in the design, so they end with no check of it.
set stage_checks {
  floorplan    {power_grid}
  scan_swap    {power_grid}
  place        {clocked}
  scan_stitch  {clocked timed}
  spares       {clocked}
  detail_place {placement power_grid clocked timed}
  cts          {placement power_grid clocked timed}
  global_route {placement power_grid clocked timed}
  detail_route {placement power_grid clocked timed routed}
  eco          {placement power_grid clocked timed routed}
  abstract     {}
  timing_model {}
  constraints  {}
}

# The kit's RVT FF view gives XOR2 and XNOR2 a plain A to Y arc beside the arcs for each
# state of B, which are all that the SS view has, so laypnr passes it by (STA-1122).
# With both corners loaded, its checks at the end name no scene and take the first
# one, SS (STA-1556).
# ASAP7's LEF has no antenna rules, which laypnr's antenna check reports as an error
# (ANT-9700) where it has nothing to check. Its density limits on M5 and Pad are for the
# layout's fill, which no routing step keeps (DRT-9890).
# write_timing_model leaves out exceptions with -through or -to (LPN-0006). The block's
# are the clock crossings, which no port arc crosses, the bounds on the two resets and
# the false path to scan_out, which the models time as plain paths.
check_run -allow {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 {STA-1556:has several scenes} ANT-9700 DRT-9890 LPN-0006} \
  [dict get $stage_checks $::env(FLOW_STAGE)]

# laypnr's own options on the flow's commands; its tree builder spends skew on
# timing unless the skew is bounded
set tool_options {
  clock_tree_synthesis {-max_skew 40}
}

source flow/$::env(FLOW_STAGE).tcl
