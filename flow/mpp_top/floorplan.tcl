# PARTITION SIZE
set partition_master [[ord::get_db] findMaster parse_engine]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# DIE
# Two partitions and a 12 um channel set the width, and the die is 1.30 times as wide as it is tall.
# The band takes what the partitions, the row channel and the 10 um south strip leave.
set channel 12.0
set south_strip 10.0
set margin 1.08
set die_width [expr {2 * $partition_width + $channel + 2 * $margin}]
set die_height [expr {$die_width / 1.30}]
set row_height 0.27
set die_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height + 2 * $margin}]
set band_height [expr {$die_height - 2 * $margin - $south_strip - 2 * $partition_height - $channel}]
puts [format "die %.2f x %.2f um, band %.2f um" $die_width $die_height $band_height]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# M7 RESERVATION
# The chip's packet-buffer buses take a third of the M7 tracks: 32 of every 96, in stripes across the die.
# The top's own M7 straps sit in the free tracks between stripes.
set m7_pitch 0.064
set reserved_width [expr {32 * $m7_pitch}]
set reserved_pitch [expr {96 * $m7_pitch}]
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set x $margin
while {$x + $reserved_width <= $die_width} {
    odb::dbObstruction_create $block $m7 \
        [expr {round($x * $dbu)}] 0 \
        [expr {round(($x + $reserved_width) * $dbu)}] [expr {round($die_height * $dbu)}]
    set x [expr {$x + $reserved_pitch}]
}
