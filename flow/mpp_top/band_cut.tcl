source flow/scripts/load.tcl
read_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_constraints
set_layers

# TOP LAYER WORKAROUND
# The global router blocks its top layer over every macro whose obstruction reaches the layer below,
# so with M7 on top it sees no track over the partitions. It is given M8 as well, under a blockage over
# the whole die that exists in this session only, and M7 is then free over the top row.
set block [ord::get_db_block]
set die [$block getDieArea]
set m8 [[[ord::get_db] getTech] findLayer M8]
odb::dbObstruction_create $block $m8 [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M8 0.25

# M7 takes no derating. Over the partitions it carries only straight crossings, and the router already
# halves it there to leave room for the wide V6 via, which gives 3 tracks in each 0.57 um gcell.
set_global_routing_layer_adjustment M7 0

# GLOBAL ROUTE
# Overflow is reported here rather than stopping the session, because the cut is wanted either way.
set report $::env(REPORT)
file mkdir [file dirname $report]
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file [file rootname $report]_overflow.rpt -verbose
set route_log [utl::teeStringEnd]
write_guides $out/band_cut.guide

# CUT LINE
# The cut runs north to south through the middle register file, on the gcell boundary nearest the die's
# centre line, and is counted over the band from the top row of partitions to the core's north edge.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gcell_grid [$block getGCellGrid]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set cut_x [lindex [$gcell_grid getGridX] 0]
foreach x [$gcell_grid getGridX] {
    if {abs($x - $centre) < abs($cut_x - $centre)} {
        set cut_x $x
    }
}
set band_low [[[$block findInst u_pe0] getBBox] yMax]
set band_high [$core yMax]

# BLOCKED TRACKS
# A track is lost at the cut where a macro obstruction, a supply strap or a blockage on its layer,
# widened by half a wire and one spacing, covers it.
proc blocked_spans {layer} {
    global block cut_x
    set margin [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] > $cut_x || [$box xMax] < $cut_x} continue
        set flip_x [expr {[$inst getOrient] in {MY R180}}]
        set flip_y [expr {[$inst getOrient] in {MX R180}}]
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne $layer} continue
            if {$flip_x} {
                set x1 [expr {[$box xMax] - [$obstruction xMax]}]
                set x2 [expr {[$box xMax] - [$obstruction xMin]}]
            } else {
                set x1 [expr {[$box xMin] + [$obstruction xMin]}]
                set x2 [expr {[$box xMin] + [$obstruction xMax]}]
            }
            if {$flip_y} {
                set y1 [expr {[$box yMax] - [$obstruction yMax]}]
                set y2 [expr {[$box yMax] - [$obstruction yMin]}]
            } else {
                set y1 [expr {[$box yMin] + [$obstruction yMin]}]
                set y2 [expr {[$box yMin] + [$obstruction yMax]}]
            }
            if {$x1 <= $cut_x && $x2 >= $cut_x} {
                lappend spans [list [expr {$y1 - $margin}] [expr {$y2 + $margin}]]
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {[$wire xMin] <= $cut_x && [$wire xMax] >= $cut_x} {
                    lappend spans [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] <= $cut_x && [$box xMax] >= $cut_x} {
            lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $spans
}

# USAGE
# Every guide on a horizontal layer that spans the cut is one wire across it.
set crossings [dict create]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMin] >= $band_low && [$box yMax] <= $band_high} {
            dict incr crossings [[$guide getLayer] getName]
        }
    }
}

# REPORT
# Usage is counted against the tracks that are physically free at the cut. The router's own layer
# derating is left out, since it is a routing margin and not a loss of tracks.
set summary [open $report w]
puts $summary [format "cut at x = %.3f um, band from y = %.3f to %.3f um" \
    [expr {double($cut_x) / $dbu}] [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]]
puts $summary [format "\n%-6s %8s %8s %8s %8s %9s" layer tracks blocked usable used used_pct]
set total_tracks 0
set total_usable 0
set total_used 0
foreach name {M2 M4 M6} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set spans [blocked_spans $layer]
    set track_grid [$block findTrackGrid $layer]
    set tracks 0
    set blocked 0
    foreach y [$track_grid getGridY] {
        if {$y < $band_low || $y > $band_high} continue
        incr tracks
        foreach span $spans {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                incr blocked
                break
            }
        }
    }
    set usable [expr {$tracks - $blocked}]
    set used [expr {[dict exists $crossings $name] ? [dict get $crossings $name] : 0}]
    puts $summary [format "%-6s %8d %8d %8d %8d %8.1f%%" $name $tracks $blocked $usable $used [expr {100.0 * $used / max(1, $usable)}]]
    incr total_tracks $tracks
    incr total_usable $usable
    incr total_used $used
}
set share [expr {100.0 * $total_used / max(1, $total_usable)}]
puts $summary [format "%-6s %8d %8d %8d %8d %8.1f%%" total $total_tracks [expr {$total_tracks - $total_usable}] $total_usable $total_used $share]

# OVERFLOW
# The router's final congestion table, whose last column is the overflow of each layer
set table [regexp -inline -- {Layer +Resource.*?\nTotal[^\n]*} $route_log]
set overflow -1
regexp {\nTotal +\d+ +\d+ +[\d.]+% +\d+ / +\d+ / +(\d+)} $route_log -> overflow
puts $summary "\n[lindex $table 0]"

set pass [expr {$share < 70.0 && $overflow == 0}]
puts $summary [format "\nDR-14: %d of %d usable tracks at the cut (%.1f%%, limit 70%%), overflow %d: %s" \
    $total_used $total_usable $share $overflow [expr {$pass ? "PASS" : "FAIL"}]]
close $summary
puts [exec cat $report]

# CONGESTION MAP
set microns_per_pixel 0.25
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution $microns_per_pixel -display_option {{Heat Maps/Routing Congestion} true} [file rootname $report]_congestion.png
