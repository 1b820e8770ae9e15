# CLOCK GATES AT THE LEAVES, after the tree (see clock_gates.tcl)
# Each gate copy takes its placeholders' clock pin on the leaf net, and the placeholders go. The copy
# is then clocked with the leaf's registers, and its own registers one gate delay later. A probe that
# hung the copies one level up, on the net that drives the leaf buffer, loaded that net with six
# gates a leaf on average and clocked everything under it later still (gated registers 96 ps after
# the free ones on average, the latest at 959 ps against 712).
set leaf_nets [dict create]
# A copy with several placeholders takes the leaf net that most of them are on.
foreach pair $placeholders {
    lassign $pair clone stand_ins
    set votes [dict create]
    foreach placeholder $stand_ins {
        set leaf [[$placeholder findITerm CLK] getNet]
        if {$leaf eq "NULL" || $leaf eq ""} {
            error "placeholder [$placeholder getName] lost its clock net"
        }
        dict incr votes [$leaf getName]
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    foreach placeholder $stand_ins {
        [$placeholder findITerm CLK] disconnect
        odb::dbInst_destroy $placeholder
    }
    set leaf [$block findNet $leaf_name]
    [$clone findITerm CLK] connect $leaf
    dict incr leaf_nets $leaf_name
}
puts "clock gates at the leaves: [llength $placeholders] copies on [dict size $leaf_nets] leaf nets"
