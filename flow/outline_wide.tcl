# The second SoC's slot, 1.5 times as wide as tall in the tall outline's area: 4245 sites
# by 563 rows, a die of 231.390 by 154.170 um.
set core_sites       4245
set core_rows        563

# Four columns of two macros, 2.0 um apart, in a band 41.04 um above the core's south
# edge, which leaves 15.37 um for the north strip. Each pair of columns faces a channel of
# 30.0 um, the second pair stands 2.0 um east of the first, and the west and east end
# strips are 18.36 and 15.87 um wide. The first column of each pair is mirrored so that
# its pins face the channel.
set macro_places {
  {19.44 90.92 MY} {19.44 42.12 MY} {82.69 90.92 R0} {82.69 42.12 R0}
  {117.94 90.92 MY} {117.94 42.12 MY} {181.19 90.92 R0} {181.19 42.12 R0}
}

# Pins by edge, layer, first place along the edge in um and pitch, in the order given; a
# bus takes its bits from 0 up. The 256-bit buses are centred on the macro band, the R and
# return control and the AR and command ports run west of them, and the west edge holds
# the register port with the clocks and resets in its middle. Each main scan chain's ports
# stand at its strip's height.
set pin_places       {}
set pin_groups {
  {south M5 26.412 0.48 {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen}}
  {south M5 48.972 0.48 {axi_rvalid axi_rready axi_rlast axi_rid axi_rresp axi_rdata}}
  {north M5 27.372 0.48 {cmd_valid cmd_ready cmd_tag cmd_addr cmd_len}}
  {north M5 50.412 0.48 {ret_valid ret_err ret_slot ret_data}}
  {west M4 57.036 0.48 {scan_in[15] scan_out[15] reg_clk reg_rst_n reg_req reg_write reg_addr
    reg_wdata scan_en clk rst_n reg_ack reg_error reg_rdata}}
}
set scan_pin_chains  15
set scan_pin_span    {1.08 55.5 98.0 152.5}

# the scan ports are on the west edge
set scan_edge        west

# spare clusters in two staggered rows along the control band, in the north strip, and
# down the channels and end strips
set spare_layout     rows

# the layout stages extract as the sign-off does (record 041)
set signoff_extraction 1

# each corner is timed with its own derates, FF without aging (record 040)
set hold_fast_derates 1
