# TOP LAYER WORKAROUND
# The global router blocks its top layer over every macro whose obstruction reaches the layer below,
# so with M7 on top it sees no track over the partitions. It is given M8 as well, under a blockage over
# the whole die that is removed again before the database is written.
set die [[ord::get_db_block] getDieArea]
set m8 [[[ord::get_db] getTech] findLayer M8]
set session_blockage [odb::dbObstruction_create [ord::get_db_block] $m8 [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M8 0.25

# M7 takes no derating, because the router already halves it over the partitions for the V6 via.
set_global_routing_layer_adjustment M7 0

# The router's M7 capacity over the top row is half the real one, since the bottom row's data cross
# it without a via. What overflow is left after the congestion iterations is handed to the detailed
# router, which sees every track. With overflow left, though, every change that the stage's repairs
# make is rerouted and the overflow counted again over the whole grid (top_rebuild_9), so the first
# route is given 50 iterations to clear it. In top_rebuild_10 the first 15 left 78 overflows, by one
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
