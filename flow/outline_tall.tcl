# The first SoC's slot, 1.5 times as tall as wide: 2816 sites by 849 rows, a die of
# 154.224 by 231.390 um.
set core_sites       2816
set core_rows        849

# Two columns of four macros, 2.0 um apart and centred in the height, stand 41.0 um from
# the core's west edge with a channel of 30.0 um between them, which leaves 14.56 um for
# the east strip. The channel is 4 um wider than the plan's 26 um, taken from the control
# region, because the read multiplexer and the write data crowd it. The west column is
# mirrored so that the pins of both face the channel. Places are x, y and orientation by
# instance name, and the floorplan puts them on the M4 tracks.
set macro_places {
  {42.08 165.495 MY} {42.08 116.695 MY} {42.08 67.895 MY} {42.08 19.095 MY}
  {105.33 165.495 R0} {105.33 116.695 R0} {105.33 67.895 R0} {105.33 19.095 R0}
}

# every signal pin where release 1.2 has it
set pin_places       pin_places.tcl
set pin_groups       {}

# the scan ports are on the north edge
set scan_edge        north

# spare clusters in the control region, the channel, the east strip and above and below
# each column
set spare_layout     columns

# the layout stages extract as the sign-off does (record 041)
set signoff_extraction 1

# each corner is timed with its own derates, FF without aging (record 040)
set hold_fast_derates 1

# clock drivers leave the one-ended rails beside the macro columns over the core's height
set driver_bands columns
