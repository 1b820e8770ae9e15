# The partition's early views (views_early.tcl) for minimum delays, at each corner of the session: the
# late view's clock-to-output arcs alone make hold on the partition's outputs optimistic at the top.
# Sourced after corners.tcl and before the database is read, by the top's ECO stages.
if {$level ne "mpp_top"} {
    error "early views are read at the top only, not at $level"
}
foreach corner $corners {
    set early [partition_views]/parse_engine_${corner}_early.lib
    if {![file exists $early]} {
        error "no early view $early: make views_early.done first"
    }
    read_liberty -corner $corner -min $early
}
