# Removes the one-track M7 obstructions that the top's global route puts outside the partitions
# (flow/mpp_top/route_layers.tcl, M7 OUTSIDE THE PARTITIONS) from the stage's database, so that the
# detailed route and every later stage see all the M7 tracks. The reserved bus stripes (2.016 um) and
# the obstructions over the bottom row stay. Env: DB (read and written).
read_db $::env(DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set width [$m7 getWidth]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7 || [$box getDX] != $width} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
}
if {$removed == 0} {
    error "route_release: no one-track M7 obstruction in $::env(DB)"
}
set left 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        incr left
    }
}
puts "route_release: $removed one-track M7 obstructions removed, $left M7 obstructions left"
write_db $::env(DB).new
file rename -force $::env(DB).new $::env(DB)
