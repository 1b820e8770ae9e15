# M7 use against the real M7 tracks, outside the partitions, on a global route's guides.
#
# The top's global route doubles M7 and, for the route only, obstructs every other M7 track outside
# the partitions (flow/mpp_top/route_layers.tcl), so that over the partitions the router counts more
# of the M7 tracks that are there, and outside them about as many as there are. This check reads the guides that the
# stage saved, once those obstructions are removed (flow/mpp_top/route_release.tcl),
# and, outside the partitions, compares the nets whose M7 guides cross each vertical gcell edge with
# the M7 tracks there that no reserved bus stripe or supply strap covers, summed over windows of a few
# columns (below). The check fails when any window carries more nets than it has free tracks.
#
# Env: DB (the globally routed database), REPORT (the report to write), CHECK_CASE (optional: a
# script that changes the database before the check, for the check's own bad cases).
read_db $::env(DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    error "m7_use: $::env(DB) has no gcell grid"
}
set gx [$grid getGridX]
set gy [$grid getGridY]
set die [$block getDieArea]
lappend gx [$die xMax]
lappend gy [$die yMax]
set ncol [expr {[llength $gx] - 1}]
set nrow [expr {[llength $gy] - 1}]

# Partitions' outlines
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "parse_engine"} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $partitions] != 4} {
    error "m7_use: found [llength $partitions] partitions, expected 4"
}
proc inside_partition {x y} {
    global partitions
    foreach p $partitions {
        lassign $p x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# M7 tracks
set track_grid [$block findTrackGrid $m7]
if {$track_grid eq "NULL" || $track_grid eq ""} {
    error "m7_use: no M7 track grid"
}
set tracks [lsort -integer [$track_grid getGridX]]
if {[llength $tracks] == 0} {
    error "m7_use: the M7 track grid has no vertical track"
}
set pitch [$m7 getPitch]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]

# Shapes that take M7 tracks: obstructions (the reserved bus stripes) and supply wires on M7
set shapes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set obstruction_count [llength $shapes]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] ne $m7} continue
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set strap_count [expr {[llength $shapes] - $obstruction_count}]
if {$obstruction_count == 0 || $strap_count == 0} {
    error "m7_use: found $obstruction_count M7 obstructions and $strap_count M7 supply wires; expected both"
}

# A track is taken, over a shape's height, where the shape comes within a wire's half width and the
# spacing of the track's centre line. For each column, each track keeps the height ranges over which
# shapes take it.
proc column_bounds {c} {
    global gx
    return [list [lindex $gx $c] [lindex $gx [expr {$c + 1}]]]
}
set column_tracks {}
for {set c 0} {$c < $ncol} {incr c} {
    lassign [column_bounds $c] x0 x1
    set column {}
    foreach t $tracks {
        if {$t < $x0} continue
        if {$t >= $x1} break
        set taken {}
        foreach s $shapes {
            lassign $s sx0 sy0 sx1 sy1
            if {$t + $half_width + $spacing > $sx0 && $t - $half_width - $spacing < $sx1} {
                lappend taken [list $sy0 $sy1]
            }
        }
        lappend column $taken
    }
    lappend column_tracks $column
}
# Free tracks of column c across the edge between rows r and r + 1, from the centre of one row to
# the centre of the other
proc free_tracks {c r} {
    global column_tracks gy free_cache
    if {[info exists free_cache($c,$r)]} {
        return $free_cache($c,$r)
    }
    set y0 [expr {([lindex $gy $r] + [lindex $gy [expr {$r + 1}]]) / 2}]
    set y1 [expr {([lindex $gy [expr {$r + 1}]] + [lindex $gy [expr {$r + 2}]]) / 2}]
    set free 0
    foreach taken [lindex $column_tracks $c] {
        set blocked 0
        foreach span $taken {
            lassign $span sy0 sy1
            if {$sy0 < $y1 && $sy1 > $y0} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr free
        }
    }
    set free_cache($c,$r) $free
    return $free
}

# Nets that cross each vertical M7 edge (between row r and r + 1 of column c)
array set use {}
set guide_count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set seen {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m7} continue
        incr guide_count
        set box [$guide getBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set c [expr {[lsearch -sorted -integer -bisect $gx $cx]}]
        set r0 [lsearch -sorted -integer -bisect $gy [expr {[$box yMin] + 1}]]
        set r1 [lsearch -sorted -integer -bisect $gy [expr {[$box yMax] - 1}]]
        for {set r $r0} {$r < $r1} {incr r} {
            if {[dict exists $seen $c,$r]} continue
            dict set seen $c,$r 1
            if {[info exists use($c,$r)]} {
                incr use($c,$r)
            } else {
                set use($c,$r) 1
            }
        }
    }
}
if {$guide_count == 0} {
    error "m7_use: $::env(DB) holds no M7 guide"
}

# Each edge by area. Guides are whole gcells, and a gcell at a stripe's edge can show a net on a
# track that the detailed router takes one gcell over, so outside the partitions the nets are summed
# over a window of 11 columns (6.3 um, about one period of the reserved stripes) in each row, and
# compared with the free tracks summed over the same edges.
proc edge_outside {c r} {
    global gx gy
    set xc [expr {([lindex $gx $c] + [lindex $gx [expr {$c + 1}]]) / 2}]
    set y_low [expr {([lindex $gy $r] + [lindex $gy [expr {$r + 1}]]) / 2}]
    set y_high [expr {([lindex $gy [expr {$r + 1}]] + [lindex $gy [expr {$r + 2}]]) / 2}]
    return [expr {!([inside_partition $xc $y_low] && [inside_partition $xc $y_high])}]
}
set window 11
set over_edges 0
set over_max_use 0
set outside_edges 0
set outside_edges_over 0
array set window_done {}
set windows 0
set windows_over {}
set worst_ratio 0.0
foreach key [array names use] {
    lassign [split $key ,] c r
    set n $use($key)
    if {![edge_outside $c $r]} {
        incr over_edges
        set over_max_use [expr {max($over_max_use, $n)}]
        continue
    }
    incr outside_edges
    if {$n > [free_tracks $c $r]} {
        incr outside_edges_over
    }
    # every window that holds this edge
    for {set first [expr {max(0, $c - $window + 1)}]} {$first <= $c && $first + $window <= $ncol} {incr first} {
        if {[info exists window_done($first,$r)]} continue
        set window_done($first,$r) 1
        incr windows
        set nets 0
        set free 0
        for {set k $first} {$k < $first + $window} {incr k} {
            if {![edge_outside $k $r]} continue
            if {[info exists use($k,$r)]} {
                incr nets $use($k,$r)
            }
            incr free [free_tracks $k $r]
        }
        if {$free > 0} {
            set worst_ratio [expr {max($worst_ratio, double($nets) / $free)}]
        }
        if {$nets > $free} {
            lappend windows_over [list [expr {$nets - $free}] $nets $free \
                [expr {[lindex $gx $first] / 1000.0}] [expr {[lindex $gx [expr {$first + $window}]] / 1000.0}] \
                [expr {([lindex $gy [expr {$r + 1}]]) / 1000.0}]]
        }
    }
}

set out [open $::env(REPORT) w]
puts $out "M7 use against free M7 tracks on the guides of $::env(DB) (generated by flow/scripts/m7_use.tcl)"
puts $out [format "gcell grid %d x %d; %d M7 tracks, %d obstructions (the reserved stripes and the bottom row) and %d supply wires on M7" \
    $ncol $nrow [llength $tracks] $obstruction_count $strap_count]
puts $out [format "M7 guides read: %d" $guide_count]
puts $out [format "over the partitions: %d gcell edges used, at most %d nets an edge" $over_edges $over_max_use]
puts $out [format "outside the partitions: %d gcell edges used, %d of them with more nets than free tracks" \
    $outside_edges $outside_edges_over]
puts $out [format "windows of %d columns outside the partitions: %d read, %d with more nets than free tracks, highest use %.2f of the free tracks" \
    $window $windows [llength $windows_over] $worst_ratio]
foreach item [lrange [lsort -decreasing -integer -index 0 $windows_over] 0 19] {
    lassign $item excess nets free x0 x1 y
    puts $out [format "  over by %d: %d nets on %d free tracks, x %.2f to %.2f um, y %.2f um" $excess $nets $free $x0 $x1 $y]
}
close $out
puts [exec cat $::env(REPORT)]
if {[llength $windows_over] > 0} {
    error "m7_use: [llength $windows_over] windows of M7 outside the partitions carry more nets than they have free tracks"
}
