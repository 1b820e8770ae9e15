source flow/scripts/corners.tcl
read_stage cts
set_wire_parasitics
set_layers
set_flow_dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# LAYER ADJUSTMENTS
source flow/$level/route_layers.tcl

# A level's own placement fixes ahead of each route (route_fixes.tcl defines route_fixes)
if {[file exists flow/$level/route_fixes.tcl]} {
    source flow/$level/route_fixes.tcl
    route_fixes
    estimate_parasitics -placement
}

# GLOBAL ROUTE
pin_access
global_route \
    -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/reports/grouted_congestion.rpt \
    {*}$route_options \
    -verbose
estimate_parasitics -global_routing

# CLOCK TREE HELD (GR_KEEP_CLOCK_TREE=1)
# The tree is built and balanced, at the top against the partitions' clock pins, before this stage, so
# its cells stay as they are through the repairs here. Each buffer and inverter that drives a clock net
# is held with the database's dont-touch flag, and let go again before the database is written, for
# the ECO's own clock steps. Clock gates cannot be held so, since repair then may not buffer their
# enable nets (RSZ-3006 at the top); each keeps its master instead, put back after each repair that
# changed it. At the top, the setup repair here had swapped 35 of the tree's buffers
# (the root chain and upper levels) to SLVT: the input ports' budgets are timed from a register's
# clock, so speeding that clock up shows as gain on the input paths, while it moved the top's
# registers 140 to 190 ps earlier against the partitions and the macros' clocks and took setup from
# about 0 after the tree to -192.6 ps (top_rebuild_3's first global route). The partition's flow,
# signed off without it, does not set it.
set held_clock_cells {}
set clock_gate_masters [dict create]
if {[info exists ::env(GR_KEEP_CLOCK_TREE)] && $::env(GR_KEEP_CLOCK_TREE)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match ICG* [$master getName]]} {
                dict set clock_gate_masters [$inst getName] [$master getName]
            } else {
                lappend held_clock_cells $inst
            }
        }
    }
    set held_clock_cells [lsort -unique $held_clock_cells]
    if {[llength $held_clock_cells] == 0} {
        error "GR_KEEP_CLOCK_TREE: no buffer drives a clock net"
    }
    foreach inst $held_clock_cells {
        $inst setDoNotTouch 1
    }
    puts "clock tree held: [llength $held_clock_cells] buffers, [dict size $clock_gate_masters] clock gates kept by master"
}

# Clock gates whose master a repair changed get it back; the route's detailed placement that follows
# each repair legalizes them (an SLVT clock gate is not as wide as the RVT one).
proc restore_clock_gates {} {
    global clock_gate_masters
    set block [ord::get_db_block]
    set restored 0
    set resized {}
    dict for {name master_name} $clock_gate_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            error "clock gate $name is gone after repair"
        }
        set now [$inst getMaster]
        if {[$now getName] eq $master_name} continue
        lappend resized "$name ([$now getName])"
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        incr restored
    }
    puts "clock gates given back their master: $restored [lrange $resized 0 9]"
}

# ELECTRICAL REPAIR
# Each incremental route takes the level's congestion settings too. Without them, at the top, whose
# overflow the congestion iterations cannot clear, the first incremental route had not ended after 80
# minutes (top_groute_1), so it is held to the same iteration limit.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
if {[info procs route_fixes] ne ""} {
    route_fixes
}
global_route -end_incremental -congestion_iterations $congestion_iterations {*}$route_options

# SETUP REPAIR
# As after the tree, with the test pins in their functional state
estimate_parasitics -global_routing
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
# GR_REPAIR_TNS is the share of failing endpoints that repair works on (repair_timing -repair_tns): all
# of them unless a level sets less. At the top, with 2,018 endpoints short, the whole share took two
# hours and left -196 ps (top_groute_2).
set repair_tns [expr {[info exists ::env(GR_REPAIR_TNS)] ? $::env(GR_REPAIR_TNS) : 100}]
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns
if {[dict size $clock_gate_masters]} {
    restore_clock_gates
}

# HOLD REPAIR
unset_case_analysis $test_pins
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -setup_margin 0
if {[dict size $clock_gate_masters]} {
    restore_clock_gates
}
set_flow_dont_use
global_route -start_incremental
detailed_placement
if {[info procs route_fixes] ne ""} {
    route_fixes
}
global_route -end_incremental -congestion_iterations $congestion_iterations {*}$route_options

# HOLD AFTER THE ROUTE
# The route after hold repair changes the wires that repair was judged on: at the top, hold repair
# ended at -0.9 ps and the rerouted design read -29.5 ps (top_groute_4). The worst endpoints are
# listed, and a level short of hold gets up to two more rounds of repair and route.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set worst_hold 1.0
    foreach corner $corners {
        set worst_hold [tcl::mathfunc::min $worst_hold [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    puts [format "hold after the route, round %d: %.1f ps (test pins free)" $round [expr {$worst_hold * 1e12}]]
    if {$worst_hold >= 0} break
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
    repair_timing -hold -hold_margin 10 -setup_margin 0
    if {[dict size $clock_gate_masters]} {
        restore_clock_gates
    }
    set_flow_dont_use
    global_route -start_incremental
    detailed_placement
    if {[info procs route_fixes] ne ""} {
        route_fixes
    }
    global_route -end_incremental -congestion_iterations $congestion_iterations {*}$route_options
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set_case_analysis 0 $test_pins
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# WORST PATHS
# The route's figure follows where the router takes the long nets, which another route of the same
# placement changes (top_rebuild_4), so the paths it was read on are kept in the log.
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

if {[llength $held_clock_cells]} {
    foreach inst $held_clock_cells {
        $inst setDoNotTouch 0
    }
}
write_guides $out/grouted.guide
if {[info exists session_blockage]} {
    odb::dbObstruction_destroy $session_blockage
    set_layers
}
write_db $out/grouted.odb
