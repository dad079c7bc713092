set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(DEF_FILE)

# cells, macros, pins and the top straps unless told otherwise; the rails would cover the cells
set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  set hidden $::env(HIDDEN_LAYERS)
}
foreach layer $hidden {
  gui::set_display_controls Layers/$layer visible false
}
set die [[ord::get_db_block] getDieArea]
set margin 3.0
set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
# a window of the die in um, and nets to highlight in it
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  foreach net $::env(HIGHLIGHT_NETS) {
    select -type Net -name $net -highlight 0
  }
}
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
