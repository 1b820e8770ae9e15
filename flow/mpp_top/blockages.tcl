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
