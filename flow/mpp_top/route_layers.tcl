# TOP LAYER WORKAROUND
# The global router blocks its top layer over every macro whose obstruction reaches the layer below,
# so with M7 on top it sees no track over the partitions. It is given M8 as well, under a blockage over
# the whole die that is removed again before the database is written.
set die [[ord::get_db_block] getDieArea]
set m8 [[[ord::get_db] getTech] findLayer M8]
set session_blockage [odb::dbObstruction_create [ord::get_db_block] $m8 [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M8 0.25

# M7 OVER THE PARTITIONS
# The router halves a layer's capacity over every macro whose obstruction reaches the layer below, to
# leave room for the wide vias down from it (the V6 via here); M7 takes no derating of its own. Over a
# partition no signal can go down from M7 (M1 to M6 are the partition's), so M7 wires there only pass
# over, and the real M7 tracks between the reserved bus stripes and the straps are all free to them.
# With the halving, the first route of top_rebuild_10 filled M7 to the router's capacity in many
# columns over the top row, and sent bottom-row nets round through the band, the column channel and
# the row channel: net19024, from its driver in the band at x 146.8 um to u_pe1/in_data[206] at x
# 147.4 um straight below it, ran north to y 296 um, east to the column channel and back west along
# the row channel; at global-route parasitics 861 pins were over the slew limit (up to 5.9 ns) and the
# stage's electrical repair had not ended after two hours. A negative layer adjustment raises a
# layer's capacity, so M7 is doubled over the whole die. Over the top row that still leaves the router
# short of the real tracks: before the doubling its M7 resources there come to about 0.16 million
# (1,428,487 in all, of which the obstructions below take 635,400 outside the partitions), against
# about 0.63 million gcell edges of tracks free of the reserved stripes and the straps.
set_global_routing_layer_adjustment M7 -1.0

# M7 OUTSIDE THE PARTITIONS
# Doubled, M7 in the band, the channels, the margins and the south strip would count twice its real
# tracks: top_rebuild_11's first route then ran up to 1.23 times the free M7 tracks of a 6.3 um window
# down the band (flow/scripts/m7_use.tcl). Region adjustments cannot take the doubling back there: with
# them the derated M7 resources read 117,841,897 against 1,428,487, since on a region's edge rows the
# router takes a share of tracks off each gcell, and a gcell over a reserved stripe, which has none,
# goes below zero. Every other M7 track outside the partitions is therefore obstructed for the route,
# one track wide, which halves the tracks there before the doubling. These obstructions are removed
# again once the stage has written its database (flow/mpp_top/route_release.tcl), so that the detailed
# route sees every track.
proc m7_outside_regions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach {name inst} {north u_pe0 south u_pe1 east u_pe2} {
        set box [[$block findInst $inst] getBBox]
        foreach side {xMin yMin xMax yMax} {
            set ${name}_$side [$box $side]
        }
    }
    set width [$die xMax]
    set height [$die yMax]
    set regions [list \
        [list 0 $north_yMax $width $height] \
        [list 0 $south_yMax $width $north_yMin] \
        [list 0 0 $width $south_yMin] \
        [list $north_xMax $north_yMin $east_xMin $north_yMax] \
        [list $south_xMax $south_yMin $east_xMin $south_yMax] \
        [list 0 $north_yMin $north_xMin $north_yMax] \
        [list 0 $south_yMin $south_xMin $south_yMax] \
        [list $east_xMax $north_yMin $width $north_yMax] \
        [list $east_xMax $south_yMin $width $south_yMax]]
    set result {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            lappend result $region
        }
    }
    return $result
}
set m7 [[ord::get_db_tech] findLayer M7]
set m7_half [expr {[$m7 getWidth] / 2}]
set m7_tracks [lsort -integer [[[ord::get_db_block] findTrackGrid $m7] getGridX]]
set m7_route_obstructions 0
foreach region [m7_outside_regions] {
    lassign $region x0 y0 x1 y1
    set i 0
    foreach t $m7_tracks {
        if {$t - $m7_half < $x0 || $t + $m7_half > $x1} continue
        if {$i % 2} {
            odb::dbObstruction_create [ord::get_db_block] $m7 [expr {$t - $m7_half}] $y0 [expr {$t + $m7_half}] $y1
            incr m7_route_obstructions
        }
        incr i
    }
}
puts "M7 outside the partitions: $m7_route_obstructions one-track obstructions for the route"

# What overflow is left after the congestion iterations is handed to the detailed router, which sees
# every track. With overflow left, though, every change that the stage's repairs make is rerouted and
# the overflow counted again over the whole grid (top_rebuild_9), so the first route is given 50
# iterations to clear it. In top_rebuild_10 the first 15 left 78 overflows, by one
# or two a gcell, along the row channel west of the column channel, which carries u_pe1's wires that
# come round from the band through the column channel (net19041, from its driver in the band at x 148
# um, runs east to the channel, down it and 66 um back west along the row channel to its pin at x
# 148.7 um, rather than down M7 over u_pe0); the route ended with none after 38 iterations.
set congestion_iterations 50

# RESISTANCE-AWARE LAYER ASSIGNMENT
# The router's layer assignment prefers the lower layers, whose wires have two to four times the
# resistance of M6 and M7 (M2 46, M3 36, M6 12 ohm/um in the kit's RC). At the top, where long nets
# run across the band and to and from the partitions' pins, the same tree database read -294.7 ps
# (tns -68.2 ns) on global-route parasitics before any repair, against -59.6 ps on the placement
# estimate; routed with -resistance_aware and the worst 10% of nets as critical, it read -47.2 ps
# (tns -1.7 ns), with no overflow and 2.6% less wire (top_rebuild_5's probe). Each incremental route
# of the stage takes the same options.
set route_options {-allow_congestion -resistance_aware -critical_nets_percentage 10}

# M6 OFF THE PARTITIONS
# A partition's abstract blocks M1 to M6 over its core (write_abstract_lef -bloat_occupied_layers), not
# over its 1.08 um die margin, so the top's M6 could run in that margin beside the obstruction. Each
# detailed route of the top ended with such wires at the column channel's edges: 28 M6 and 8 V6 shorts
# there in top_rebuild_4, and one M6 short in top_rebuild_5 and top_rebuild_6 (u_crypto's net29523
# against u_pe2 at x = 231.8 um, where the margin ends and the obstruction begins), which the routing
# round's reroute left as it was. The partitions' pins are on M4 and M5 and their supply pins are
# their M6 straps, which the grid has already joined from M7, so an M6 obstruction over each
# partition's whole outline takes from the top only the margins' M6 tracks; it stays in the database,
# so that every later route of the top sees it.
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "parse_engine"} continue
    set box [$inst getBBox]
    set present 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape getTechLayer] eq $m6 && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin] &&
            [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax]} {
            set present 1
        }
    }
    if {!$present} {
        odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        puts "M6 obstruction over [$inst getName]"
    }
}
