source flow/scripts/corners.tcl
set stage $::env(STAGE)
read_stage $stage
set_wire_parasitics
set_layers

# PARASITICS
# Routed stages are extracted, and every corner reads the SPEF on its own.
switch $stage {
    cts {
        estimate_parasitics -placement
    }
    grouted {
        # The guides on file give other parasitics than the routes in memory did, so the partition is routed again.
        global_route -congestion_iterations 50
        estimate_parasitics -global_routing
    }
    default {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef $::env(REPORT).spef
        write_spef $spef
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
}
set ::clock_tree_built 1
read_constraints

set report $::env(REPORT)
file mkdir [file dirname $report]
set summary [open $report w]
puts $summary "$stage, pkt_clk period $::env(PKT_PERIOD_PS) ps, func mode, propagated clocks"
close $summary

# SLACK BY CORNER
set summary [open $report a]
puts $summary [format "%-8s %10s %10s %10s %10s" corner setup_ps tns_ps hold_ps hold_tns_ps]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $summary
utl::teeFileAppendBegin $report

# CLOCK TREE
# Register clock arrivals at each corner, SRAMs and clock gates aside, as the port budgets count them
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] pkt_clk]
puts [format "%-8s %9s %9s %9s %9s" corner min_ps mean_ps max_ps registers]
foreach corner $corners {
    set values {}
    dict for {pin times} $latencies {
        lappend values [expr {[dict get $times $corner] * 1e12}]
    }
    puts [format "%-8s %9.1f %9.1f %9.1f %9d" $corner [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
}
report_clock_skew -digits 1

# DESIGN RULES AND AREA
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd

# VT MIX
set counts [dict create RVT 0 LVT 0 SLVT 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
        incr cells
        dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
    }
}
set summary [open $report a]
foreach vt {RVT LVT SLVT} {
    puts $summary [format "%-5s %6d cells %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}

# WORST PATHS
# Setup at the slow corner and hold at the fast one, or at the one corner that the session loaded
close $summary
set max_scene [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
set min_scene [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]
report_checks -path_delay max -scenes $max_scene -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes $min_scene -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes $max_scene -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report.paths
report_checks -path_delay min -scenes $min_scene -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report.paths
puts [exec cat $report]
