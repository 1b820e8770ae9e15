# BOTTOM ROW
# Nothing of the top crosses a bottom-row partition, so M7 over it carries only the straps. The blockage
# keeps the configuration and test wires of the bottom row in the row and column channels, and leaves
# M7 over the top row to the bottom row's data.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach name {u_pe1 u_pe3} {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# UPPER COLUMN CHANNEL
# The channel between u_pe0 and u_pe2 is the only way between the band and the bottom row below M7,
# and its north mouth is where the bottom row's wires leave the band. The global placer had filled
# it with the configuration read path (463 of u_cfg's cells in top_rebuild_9, 302 in top_rebuild_8),
# whose inputs from the top row's north-edge pins then came down into the channel from the band, and
# the first global route left 16 to 18 overflows at the mouth, where nets that found the channel's
# vertical tracks full came down on M7 over u_pe2 and could not turn into the channel. A soft
# blockage keeps the global placer's cells out of the channel; the detailed placer does not read it,
# so buffers that the repairs put on the nets through the channel are still legalized there.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set west_box [[$block findInst u_pe0] getBBox]
set east_box [[$block findInst u_pe2] getBBox]
set channel_blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
$channel_blockage setSoft
puts [format "soft placement blockage over the upper column channel: x %.3f-%.3f, y %.3f-%.3f um" \
    [expr {[$west_box xMax] / $dbu}] [expr {[$east_box xMin] / $dbu}] \
    [expr {[$west_box yMin] / $dbu}] [expr {[$west_box yMax] / $dbu}]]

# CONTEXT RING REGION (global placement only)
# The return's tag check runs from the crypto return's register (u_crypto, near the crypto pins in the
# band's east half) into the ring's state, back to crypto_if's resume decision, through the store's
# read arbiter and into the ring's release pointer and the store's forwarding selects: four hops
# between u_crypto, u_ring and u_store in one cycle. The timing-driven placer left u_ring either west
# of the store (its cells' median at x 141 um in top_rebuild_8 and x 146 um in this flow's first build
# with the channel blockage) or east of it (x 294 um in top_rebuild_9), and the tree stage ended at
# -182.4 and -176.5 ps on those paths with the ring west, against -22.2 ps with no tag-check path
# below zero with it east. The ring's cells are therefore grouped in a region east of the store's
# centre, round the area that they took in top_rebuild_9 (x 266-322, y 205-226 um, their 5th to 95th
# percentiles), for both global placement passes; the group and the region are removed after the
# timing-driven pass (release_port_registers, port_registers.tcl), so that the detailed placer and
# every repair after it work without them. The global placer's region pass counts the channel
# blockage above as fixed area inside the region (1,034.6 um2, its whole area), so the region is
# sized for that too: 2,176 um2 for the ring's 571.3 um2 of cells, which reads 50% (a region of
# 1,248 um2 stopped the placer with GPL-0301 at 267.7%).
set ring_region [odb::dbRegion_create $block u_ring_region]
odb::dbBox_create $ring_region [expr {int(260 * $dbu)}] [expr {int(202 * $dbu)}] [expr {int(324 * $dbu)}] [expr {int(236 * $dbu)}]
$ring_region setRegionType EXCLUSIVE
set ring_group [odb::dbGroup_create $ring_region u_ring_group]
set ring_cells 0
foreach inst [$block getInsts] {
    if {[string match u_ring/* [$inst getName]]} {
        $ring_group addInst $inst
        incr ring_cells
    }
}
if {$ring_cells == 0} {
    error "blockages: no cell of u_ring for its region"
}
puts "u_ring region: $ring_cells cells in x 260-324, y 202-236 um"
