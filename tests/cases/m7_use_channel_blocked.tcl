# An M7 obstruction over the whole upper column channel, so that the M7 wires that the route runs
# down the channel have no free track left there
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set west [[$block findInst u_pe0] getBBox]
set east [[$block findInst u_pe2] getBBox]
odb::dbObstruction_create $block $m7 [$west xMax] [$west yMin] [$east xMin] [$west yMax]
