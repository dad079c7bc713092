# The second SoC's slot, 1.5 times as wide as tall in the tall outline's area: 4245 sites
# by 563 rows, a die of 231.390 by 154.170 um.
set core_sites       4245
set core_rows        563

# Four columns of two macros, 2.0 um apart, in a band 41.04 um above the core's south
# edge, which leaves 15.37 um for the north strip. Each pair of columns faces a channel of
# 31.12 um, and the two pairs abut. The columns stand where every halo edge beside rows
# has an M9 strap 0.35 to 0.78 um outside it, so that no rail beside a macro runs more
# than 6.2 um from a strap of its net (record 042). That leaves end strips of 18.08 um
# on the west and 15.91 um on the east. The first column of each pair is mirrored so
# that its pins face the channel.
set macro_places {
  {19.16 90.92 MY} {19.16 42.12 MY} {83.53 90.92 R0} {83.53 42.12 R0}
  {116.78 90.92 MY} {116.78 42.12 MY} {181.15 90.92 R0} {181.15 42.12 R0}
}

# Pins by edge, layer, first place along the edge in um and pitch, in the order given; a
# bus takes its bits from 0 up, or bits low to high as name[low:high]. The 256-bit buses
# are centred on the macro band, the R and return control and the AR and command ports run
# west of them, and the west edge holds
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
# Main chain i takes the i-th fifteenth of the clk scan cells from the south, so its ports
# stand at the middle height of that strip in run 61's placement, nine of them in the
# control band. Chains 10 and 11, whose strips the register port covers, stand beside it.
set scan_pin_heights {5.3 10.3 14.6 18.9 22.9 27.3 31.6 35.6 39.7 53.5 55.5 97.5 132.7 144.7 150.4}

# the scan ports are on the west edge
set scan_edge        west

# spare clusters in two staggered rows along the control band, in the north strip, and
# down the channels and end strips
set spare_layout     rows

# the layout stages extract as the sign-off does (record 041)
set signoff_extraction 1

# each corner is timed with its own derates, FF without aging (record 040)
set hold_fast_derates 1

# clock drivers leave the one-ended rails beside each macro, in its rows alone
set driver_bands macro_rows
