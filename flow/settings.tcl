# kit
set site_name        asap7sc7p5t
set macro_master     fakeram7_64x256
set tap_master       TAPCELL_ASAP7_75t_R
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* ICGx1_ASAP7*}
set cell_lefs        {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set flavours         {LVT RVT SLVT}
set corner           SS

# floorplan
# The die keeps 1.08 um round the core (four rows, a whole number of M1 and M3 tracks).
# The outline, the macro places, the pins, the scan ends and the spare clusters are the
# outline's own, tall by default.
set core_margin      1.08
set macro_halo       1.5
set signal_layers    M2-M7
set clock_layers     M5-M7
set outline          [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "tall"}]
source [file join [file dirname [info script]] outline_$outline.tcl]

# power grid
# M8 straps sit on rails: 0.27 um apart, even rails are VSS. Their pitch of 54 rows
# puts a VSS strap on rail 8 + 54k and a VDD strap 27 rows above it.
set rail_width       0.018
set m8_width         0.288
set m8_first_rail    8
set m8_pitch_rows    54
# M9 straps of each net stand 10.8 um apart, as the drop estimate assumes, and are
# 0.64 um wide, so that the M7 pad of each stack beneath stays within the deck's
# largest M7 width across the track of 640 nm.
set m9_width         0.64
set m9_pitch         10.8
set m9_offset        5.0
# Cuts 0.114 um apart in every stack keep the deck's V6 and V8 spacing.
set cut_pitch        0.114
# The two rows of M8 to M9 cuts stand 0.2 um apart, 0.06 um clear of the rail stack's cut
# between them; V8 cuts must be 0.057 um apart.
set m8_cut_rows      0.2
set tap_distance     25

# scan
set scan_chains_main 15
set scan_clock_main  clk
set scan_clock_reg   reg_clk
set scan_twin        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
# Repair and hold buffers add about half again to the placed cells, so the placer
# leaves room for them, and it fills the channel to three quarters of that at most.
set place_density    0.45
set channel_density  75
set slew_margin      10
set setup_margin     0.0
set slvt_share_limit 0.28
# registers whose buffer trees setup repair leaves alone
set slack_buses      {u_ret_write.write_data*}

# spare cells
# Every cluster holds the same spares, by kind, cell and count. A cluster column runs
# down the middle of the channel and of the east strip, at the pitch that keeps every
# point of the region within spare_reach of a cluster, and one cluster stands above and
# one below each macro column. The control region's worst setup paths run down its
# middle, so its clusters stand in two staggered columns 5 um inside its edges. The
# reach leaves 1 um of the 25 um target for the spread of a cluster's cells.
set spare_kinds {
  inv    INVx2_ASAP7_75t_L    6
  buf    BUFx4_ASAP7_75t_L    2
  nand2  NAND2x1_ASAP7_75t_L  4
  nor2   NOR2x1_ASAP7_75t_L   4
  aoi21  AOI21x1_ASAP7_75t_L  2
  oai21  OAI21x1_ASAP7_75t_L  2
  aoi22  AOI22x1_ASAP7_75t_L  2
  oai22  OAI22x1_ASAP7_75t_L  2
  ao22   AO22x1_ASAP7_75t_L   4
  xor2   XOR2x2_ASAP7_75t_L   1
  sdfh   SDFHx1_ASAP7_75t_R   4
  icg    ICGx2_ASAP7_75t_L    1
}
set spare_tie_low    TIELOx1_ASAP7_75t_L
set spare_tie_high   TIEHIx1_ASAP7_75t_L
set spare_tie_fanout 32
set spare_reach      24.0
set spare_edge_inset 5.0
set spare_rows       6
set spare_clock_net  clk

# clock tree
# Hold is repaired at both corners. The clock wires are estimated on M5, where the
# trunk runs, and the macros' clock pins join the register tree after it is built.
set timing_corners   {SS FF}
set clock_rc_layer   M5
set clock_root_cell  BUFx16f_ASAP7_75t_L
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster    24
set tree_slew_limit  44
set macro_clock_pin  clk
set macro_clock_net  clk
# the macro clock pin is 25 fF
set macro_clock_cell BUFx12f_ASAP7_75t_L
# each macro's clock gate drives the wire to that buffer from where the tree branches,
# unless the branch is farther than the reach from the buffer
set macro_gate_cell  ICGx5_ASAP7_75t_L
# clock gate sizes, smallest first, for clock nets that read over the tree's limit
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set macro_gate_reach 20.0
# clock cells that move out of the rails fed from one end beside the macro columns
set edge_driver_cells {^(ICG|BUFx12f|BUFx16f)}
# the kit's delay cells, for hold repair alone
set hold_cells       {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
set hold_margin_tree 6
# hold uncertainty at the macros' clock pins in the flow: the constraints' 8 ps and 3 ps
# more, because the sign-off reads their data pins up to 2.8 ps under the flow
set macro_hold_uncertainty 11
set macro_setup_uncertainty 33

# routing
# Global routing keeps a quarter of the tracks on M2 to M4 for pin access and vias, and a
# tenth on M5 to M7, which carry no pins. Hold is padded to 6 ps behind the tree and to
# 5 ps on the global routes.
set route_adjustment {M2-M4 0.25 M5-M7 0.10}
set hold_margin      5
set route_setup_limit 20
set antenna_margin   30

# fill and repair on the routed design
# A routed layout whose hold at FF is under 6 ps gets a round of hold repair to 6 ps.
# Endpoint by endpoint the sign-off read registers up to 0.94 ps under the flow where the
# flow had less than 20 ps, so 6 ps keeps the sign-off at the 5 ps target.
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set hold_margin_eco  6
# Data pins over the 75.3 ps aim on the extracted wires get a round of slew repair with
# the aim as their limit, less 0.8 ps for the gap between the flow's timer and the
# sign-off's.
set data_slew_aim    74.5
