# CLOCK GATES AT THE LEAVES
# The tree builder puts clock gates on a tree of their own, ahead of the registers, and builds a
# subtree below each gate. A gate over 512 registers was then clocked about 250 ps ahead of the
# registers that compute its enable, and splitting the gates into 207 copies of at most 72 registers
# still left them 311 ps ahead on average (top_cts_1). 82% of the top's registers are gated.
#
# So each gate is split into copies by location, each over at most 8 registers, which it drives
# directly with no tree below it. With at most 16 registers a copy (ICGx2 to ICGx4), 161 clock pins
# were over sign-off's 60 ps slew limit at the typical corner after the route, the worst 95.4 ps
# behind a copy over 10 registers (top_route_1). During the tree build each copy is stood in for by a placeholder
# register at its place, so that the tree builder clusters and balances the copies with the registers.
# Afterwards (gate_clock.tcl) each copy takes its placeholder's place on the leaf net, one cell delay
# ahead of its registers.
#
# A copy is also split while its registers spread over more than 40 um (half the perimeter of their
# box): the count alone left the last copies of the context store's low gates over 5 or 6 registers
# across 95 to 113 um, and three clock pins behind one of them at 71.5 ps at the typical corner
# (top_rebuild_2), where the copies within 40 um stayed under the limit.
set split_limit 8
set split_span_um 40.0

proc halve {sinks} {
    global split_limit split_span_um block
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
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $split_limit && $span_um <= $split_span_um)} {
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
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]]] [halve [lrange $sorted $half end]]]
}

proc centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# A copy's size follows its registers, so that its clock pins stay within the slew limit.
proc gate_master {count} {
    foreach {limit master} {4 ICGx3_ASAP7_75t_R 8 ICGx5_ASAP7_75t_R} {
        if {$count <= $limit} {
            return [[ord::get_db] findMaster $master]
        }
    }
    return [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# SPLIT
set gate_copies {}
set sizes [dict create]
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$gated_net getITerms] {
        if {![$pin isInputSignal]} continue
        set sink_master [[$pin getInst] getMaster]
        if {[$sink_master isBlock] || [string match ICG* [$sink_master getName]]} {
            error "clock gate [$gate getName] drives [[$pin getInst] getName], which is not a register"
        }
        lappend sinks $pin
    }
    set groups [halve $sinks]
    set copy 0
    foreach group $groups {
        set master [gate_master [llength $group]]
        dict incr sizes [$master getName]
        if {$copy == 0} {
            # The gate itself serves the first group.
            set clone $gate
            $clone swapMaster $master
        } else {
            set clone [odb::dbInst_create $block $master [$gate getName]_split$copy]
            foreach terminal {CLK ENA SE} {
                [$clone findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_split$copy]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                $sink disconnect
                $sink connect $net
            }
        }
        $clone setLocation {*}[centre $group]
        $clone setPlacementStatus PLACED
        lappend gate_copies $clone
        incr copy
    }
    puts "[$gate getName]: [llength $sinks] registers on [llength $groups] gates"
}
puts "clock gates: [llength $gates] split into [llength $gate_copies] ([join [lmap {m n} $sizes {list $n $m}] {, }])"

# PLACEHOLDERS
# A register of the kit's smallest flop, at the copy's place, on the copy's clock net. Its clock pin
# takes 0.45 fF against the copy's 2.06. Four placeholders a copy matched the load and narrowed the
# registers' spread before repair (166 to 149 ps), but after repair setup came out at -228.5 ps against
# -123.4 with one (top_cts_2), so the flow keeps one.
# Two sinks at one point are one to the tree builder, which left the second without a clock net: two
# copies' centres fell on the same point once copies were also split by span (gate_placeholder_1323
# and _1554, top_rebuild_3's first start). A placeholder whose point is taken moves east by a
# nanometre at a time until no other cell stands at that point.
set placeholder_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set placeholders {}
set number 0
set taken [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict set taken [$inst getLocation] 1
}
foreach clone $gate_copies {
    set clock_pin [$clone findITerm CLK]
    set clock_net [$clock_pin getNet]
    set placeholder [odb::dbInst_create $block $placeholder_master gate_placeholder_$number]
    lassign [$clone getLocation] x y
    while {[dict exists $taken [list $x $y]]} {
        incr x
    }
    dict set taken [list $x $y] 1
    $placeholder setLocation $x $y
    $placeholder setPlacementStatus PLACED
    [$placeholder findITerm CLK] connect $clock_net
    $clock_pin disconnect
    lappend placeholders [list $clone $placeholder]
    incr number
}

# The tree builder's clusters of up to 20 sinks, within 60 um
set cts_cluster_options {-sink_clustering_size 20 -sink_clustering_max_diameter 60}
