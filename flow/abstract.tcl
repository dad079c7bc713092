source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(INPUT_DB)

# Every layer that the block uses is blocked over the whole die, because the cells and
# the channel leave no track that the integration could use.
write_abstract_lef -bloat_occupied_layers $::env(VIEW)

# pins as placed, which the check of the abstract compares with it
set block [ord::get_db_block]
set die [$block getDieArea]
set stream [open $::env(RESULTS_DIR)/pins.rpt w]
puts $stream [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [list pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $stream
