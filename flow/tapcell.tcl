# TAPS AND KEEP-OUTS
# Rows stop 2 um short of every SRAM, which keeps standard cells off the macro edges and their pins.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL MOUTH BLOCKAGE
# The request crossbar's head stages crowd the centre band in front of the tag 0 / tag 1 channel (60 to 74% of
# the area in cells, against under 30% in front of the backs of tags 1 and 2), and the head requests from the
# west band cross it there: global routing left six gcell edges one track over at x 56 um. A partial blockage
# over the band in front of the channel, 10 um short of each row, holds the cells there to half the area during
# global placement, and the placement hook takes it off again. It goes in after the taps, so that the rows
# under it stay whole.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set tag_north [[$block findInst {g_tag\[0\].tag_bank.sram.memory}] getBBox]
set tag_north_east [[$block findInst {g_tag\[1\].tag_bank.sram.memory}] getBBox]
set tag_south [[$block findInst {g_tag\[4\].tag_bank.sram.memory}] getBBox]
set mouth_margin [expr {10 * $unit}]
set mouth [create_blockage -max_density 50 -region [list [expr {[$tag_north xMax] / double($unit)}] \
    [expr {([$tag_south yMax] + $mouth_margin) / double($unit)}] [expr {[$tag_north_east xMin] / double($unit)}] \
    [expr {([$tag_north yMin] - $mouth_margin) / double($unit)}]]]
set box [$mouth getBBox]
utl::info FLW 31 [format "placement held to %.0f%% over %.2f %.2f %.2f %.2f um" [$mouth getMaxDensity] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
