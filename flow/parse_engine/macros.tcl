# MACRO LOOKUP
proc macro_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

set match_table [macro_of fakeram_256x128]
set next_table [macro_of fakeram_256x64]
set extract_table [macro_of fakeram7_64x256]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Every macro edge lands on a site boundary, so the halo cuts the rows at whole sites.
proc on_site {x} {
    global core_x
    set site_width 0.054
    return [expr {$core_x + ceil(($x - $core_x) / $site_width - 1e-6) * $site_width}]
}

# TRANSITION LOOP
# The match table is the west wall and the next table faces it across the loop channel.
# Every pin of these macros is on one edge, so the wall is mirrored to face east.
# The channel keeps 14 um of rows between the 2 um halos, so its rows get taps.
set loop_channel 18.0
place_macro -macro_name [$match_table getName] -location [list $core_x $core_y] -orientation MY
set next_x [on_site [expr {$core_x + 16.72 + $loop_channel}]]
place_macro -macro_name [$next_table getName] -location [list $next_x $core_y] -orientation R0

# EXTRACT TABLE
# Back to back with the next table, facing east into the extractors.
set extract_x [on_site [expr {$next_x + 16.72 + 2.0}]]
place_macro -macro_name [$extract_table getName] -location [list $extract_x $core_y] -orientation MY

foreach inst [list $match_table $next_table $extract_table] {
    $inst setPlacementStatus FIRM
}
