add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M9 straps, joined by a via stack under each strap
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch

# M8 straps run along the rails, so each is narrow and centred on a rail of its own net
# to keep clear of the other net's stacks. They are a grid of their own because the
# channel repair takes parallel straps for missing ones. The rail's own stack puts a V8
# cut in the middle of each crossing, so the strap's cuts keep two rows clear of it.
set row_height [ord::dbu_to_microns [[find_site $site_name] getHeight]]
define_pdn_grid -name upper
add_pdn_stripe -grid upper -layer M8 -width $m8_width -starts_with GROUND \
  -pitch [expr {$m8_pitch_rows * $row_height}] \
  -offset [expr {$m8_first_rail * $row_height}] \
  -spacing [expr {$m8_pitch_rows * $row_height / 2 - $m8_width}]
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch [list $cut_pitch $m8_cut_rows]

# macro stripes on M4 straight up to M9
define_pdn_grid -name sram -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $cut_pitch

pdngen -failed_via_report $::env(RESULTS_DIR)/pdn_failed_vias.rpt
