# laypnr hook of the release 1.2 change on the routed layout of release 1.1: the end
# checks of a routed stage, then the stage's script. The allowed messages are those of
# tools/pnr_stage.tcl, and STA-3192: the nets that the change joins lose their SPEF
# wires until the stage extracts the new routes.
check_run -allow {STA-1122:asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 {STA-1556:has several scenes} ANT-9700 DRT-9890 STA-3192} \
  {placement power_grid clocked timed routed}

source flow/$::env(FLOW_STAGE).tcl
