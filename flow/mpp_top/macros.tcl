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
set lower_y [expr {$core_y + $south_strip}]
set upper_y [expr {$lower_y + $partition_height + $channel}]
set east_x [expr {$core_right - $partition_width}]
set grid [dict create u_pe0 [list $core_x $upper_y] u_pe1 [list $core_x $lower_y] u_pe2 [list $east_x $upper_y] u_pe3 [list $east_x $lower_y]]
foreach partition [macros_of parse_engine] {
    place_macro -macro_name [$partition getName] -location [dict get $grid [$partition getName]] -orientation R0
    $partition setPlacementStatus FIRM
}

# CONTEXT STORE
# Nine register files in a row at mid-band, centred on the die, pins west toward the write queue.
# A 6 um gap leaves 2 um of pin escape between the halos.
set regfiles [macros_of fakeregfile_128x64]
set regfile_width [expr {double([[[lindex $regfiles 0] getMaster] getWidth]) / $dbu}]
set regfile_height [expr {double([[[lindex $regfiles 0] getMaster] getHeight]) / $dbu}]
set regfile_gap 6.0
set row_width [expr {[llength $regfiles] * $regfile_width + ([llength $regfiles] - 1) * $regfile_gap}]
set band_y [expr {$upper_y + $partition_height}]
set regfile_y [expr {$band_y + ($band_height - $regfile_height) / 2}]
set x [expr {($core_x + $core_right - $row_width) / 2}]
foreach regfile $regfiles {
    place_macro -macro_name [$regfile getName] -location [list $x $regfile_y] -orientation R0
    $regfile setPlacementStatus FIRM
    set x [expr {$x + $regfile_width + $regfile_gap}]
}

# Rows between the register files would be slivers without taps, so they take no cells.
set x [expr {($core_x + $core_right - $row_width) / 2 + $regfile_width}]
for {set index 1} {$index < [llength $regfiles]} {incr index} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x * $dbu)}] [expr {round($regfile_y * $dbu)}] \
        [expr {round(($x + $regfile_gap) * $dbu)}] [expr {round(($regfile_y + $regfile_height) * $dbu)}]]
    set x [expr {$x + $regfile_width + $regfile_gap}]
}
