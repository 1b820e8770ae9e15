# CLOCK GATES AT THE LEAVES, after the tree (see clock_gates.tcl)
# Each gate copy takes its placeholder's clock pin on the leaf net, and the placeholder goes. The copy
# is then clocked with the leaf's registers, and its own registers one gate delay later. A probe that
# hung the copies one level up, on the net that drives the leaf buffer, loaded that net with six
# gates a leaf on average and clocked everything under it later still (gated registers 96 ps after
# the free ones on average, the latest at 959 ps against 712).
set leaf_nets [dict create]
foreach pair $placeholders {
    lassign $pair clone placeholder
    set pin [$placeholder findITerm CLK]
    set leaf [$pin getNet]
    if {$leaf eq "NULL" || $leaf eq ""} {
        error "placeholder [$placeholder getName] lost its clock net"
    }
    $pin disconnect
    [$clone findITerm CLK] connect $leaf
    odb::dbInst_destroy $placeholder
    dict incr leaf_nets [$leaf getName]
}
puts "clock gates at the leaves: [llength $placeholders] copies on [dict size $leaf_nets] leaf nets"

# ENABLE NETS
# Each gate's enable net now drives all of the gate's copies: up to 54 clock-gate enables behind one
# cell, with 994 ps of slew at the slow corner (u_egress/u_queue write_pointer into the entry gates), and
# nothing repaired them before the global route, whose repair then rerouted after every buffer it put
# in (top_rebuild_9: its electrical repair had not ended after 45 minutes, on a route with 18 overflows
# left). Repaired here on the placement's wires, the tree stage ended at -22.3 ps against -63.1 ps.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
