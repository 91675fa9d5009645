# placement density cap at the centre of the die
#
# The read data of all 18 macros and the address selects to both rows cross
# the die centre, where the decision logic packs to 70% and more once repair
# and hold buffers are in. At 1,000 MHz the global routes then ran a track
# over the derated capacity of M2, M4 and M6 in a few gcells of the centre
# columns. Global placement holds that area to the density below, so that the
# cells added later still leave the tracks free.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set half_width 13.0
set half_height 14.0
create_blockage -region [list [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
    [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]] -max_density $::env(CENTRE_DENSITY_PCT)
