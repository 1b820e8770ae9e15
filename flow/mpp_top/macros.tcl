# MACRO LOOKUP
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# PARTITIONS
# First-pass engines west, resume engines east, all upright so their pins face north.
# The positions are already on sites and M5 tracks, so they are placed exactly.
set lower_y [expr {$core_y + $south_strip}]
set upper_y [expr {$lower_y + $partition_height + $row_channel}]
set west_x $core_x
set east_x [expr {$west_x + $partition_width + $column_channel}]
set grid [dict create u_pe0 [list $west_x $upper_y] u_pe1 [list $west_x $lower_y] u_pe2 [list $east_x $upper_y] u_pe3 [list $east_x $lower_y]]
foreach partition [macros_of parse_engine] {
    place_macro -macro_name [$partition getName] -location [dict get $grid [$partition getName]] -orientation R0 -exact
    $partition setPlacementStatus FIRM
}

# CONTEXT STORE
# Nine register files in a row at mid-band, centred on the die, pins west toward the write queue.
# The pitch is a whole number of sites. The 6 um gaps keep 2 um of rows between the halos, which
# the endcaps at both ends serve as taps.
set regfiles [macros_of fakeregfile_128x64]
set regfile_width [expr {double([[[lindex $regfiles 0] getMaster] getWidth]) / $dbu}]
set regfile_height [expr {double([[[lindex $regfiles 0] getMaster] getHeight]) / $dbu}]
set regfile_pitch [expr {ceil(($regfile_width + 6.0) / $site_width) * $site_width}]
set row_width [expr {([llength $regfiles] - 1) * $regfile_pitch + $regfile_width}]
set band_y [expr {$upper_y + $partition_height}]
set regfile_y [expr {$band_y + round(($band_height - $regfile_height) / 2 / $row_height) * $row_height}]
set row_x [expr {$core_x + round(($core_right - $core_x - $row_width) / 2 / $site_width) * $site_width}]
set x $row_x
foreach regfile $regfiles {
    place_macro -macro_name [$regfile getName] -location [list $x $regfile_y] -orientation R0
    $regfile setPlacementStatus FIRM
    set x [expr {$x + $regfile_pitch}]
}
