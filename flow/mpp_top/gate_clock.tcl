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

# LEAVES WITH GATE COPIES
# The tree builder clusters each leaf's sinks within 60 um, the placeholders among them, and the copies
# that take the placeholders' places load the leaf with 2.06 fF each against 0.45. The load alone is
# mended by the ECO's faster flavours on the leaf buffers; what they did not mend in top_rebuild_12 was
# the spread: a leaf with 16 copies and one register over 83 um kept 91.9 ps of clock slew at the
# typical corner against sign-off's 60 ps (clknet_leaf_99_pkt_clk), and two more leaves with copies
# spread either side of their buffer 66.3 and 62.1 ps. So a leaf that holds copies is halved across the
# longer side of its sinks' box while they spread over more than 60 um (half the box's perimeter); each
# further part gets a copy of the leaf's buffer at its centre, fed from the buffer's input, so it stays
# on the same level of the tree. The timing repairs that follow see the split tree. (Halving also by
# load, at 20 register pins a leaf with a copy counted as 4, split 171 of the 173 leaves with copies
# into 489 more buffers, which the net above each leaf would have had to drive; that run was stopped.)
set leaf_span_um 60.0
proc leaf_halve {sinks} {
    global leaf_span_um block
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span_um [expr {double($spread_x + $spread_y) / [$block getDbUnitsPerMicron]}]
    if {[llength $sinks] <= 1 || $span_um <= $leaf_span_um} {
        return [list $sinks]
    }
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_halve [lrange $sorted 0 [expr {$half - 1}]]] [leaf_halve [lrange $sorted $half end]]]
}
proc leaf_span_um {sinks} {
    global block
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
}
set leaf_splits 0
dict for {leaf_name copies} $leaf_nets {
    set leaf [$block findNet $leaf_name]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        error "leaf net $leaf_name has no driver"
    }
    set buffer [$driver getInst]
    set source ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set source [$iterm getNet]
        }
    }
    if {$source eq "" || $source eq "NULL"} {
        error "leaf buffer [$buffer getName] has no input net"
    }
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [leaf_halve $sinks]
    if {[llength $groups] <= 1} continue
    # The group nearest the buffer stays on it.
    lassign [$buffer getLocation] bx by
    set kept 0
    set best inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [centre [lindex $groups $index]] gx gy
        set distance [expr {abs($gx - $bx) + abs($gy - $by)}]
        if {$distance < $best} {
            set best $distance
            set kept $index
        }
    }
    set part 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $kept} continue
        incr part
        set group [lindex $groups $index]
        # Named like the leaf buffers (clkbuf_leaf_N_split1_pkt_clk), so that the ECO's clock root
        # step, which swaps the leaf level by name as one group, swaps them with it.
        set copy_name [$buffer getName]
        if {![regsub {(_pkt_clk)$} $copy_name "_split${part}\\1" copy_name]} {
            append copy_name _split$part
        }
        set net_name $leaf_name
        if {![regsub {(_pkt_clk)$} $net_name "_split${part}\\1" net_name]} {
            append net_name _split$part
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
        set net [odb::dbNet_create $block $net_name]
        $net setSigType CLOCK
        set rule [$leaf getNonDefaultRule]
        if {$rule ne "NULL" && $rule ne ""} {
            $net setNonDefaultRule $rule
        }
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $source
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach sink $group {
            $sink disconnect
            $sink connect $net
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
        incr leaf_splits
    }
    puts [format "leaf %s: %d sinks (%d gate copies) over %.1f um in %d parts, %d on %s" $leaf_name [llength $sinks] $copies \
        [leaf_span_um $sinks] [llength $groups] [llength [lindex $groups $kept]] [$buffer getName]]
}
puts "leaves with gate copies split: $leaf_splits new leaf buffers"

# ENABLE NETS
# Each gate's enable net now drives all of the gate's copies: up to 54 clock-gate enables behind one
# cell, with 994 ps of slew at the slow corner (u_egress/u_queue write_pointer into the entry gates), and
# nothing repaired them before the global route, whose repair then rerouted after every buffer it put
# in (top_rebuild_9: its electrical repair had not ended after 45 minutes, on a route with 18 overflows
# left). Repaired here on the placement's wires, the tree stage ended at -22.3 ps against -63.1 ps.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
