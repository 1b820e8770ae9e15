# SETUP, sourced by eco.tcl where the level's rule sets ECO_SETUP=1
# For each endpoint short of setup at the slow corner (functional mode, test pins at 0), the cells of
# its data path are tried one flavour faster, nearest the endpoint first, and so is the endpoint's own
# cell when it is a clock gate, whose setup and delay the flavour sets (not with the clock tree frozen). A swap stays only where the
# endpoint's setup slack rose, the worst hold slack at the hold corners (eco.tcl) did not fall below
# the margin or below where it stood, and the level's SLVT share stays under 30% (its limit is 32%).
set slvt_limit 0.30
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $cells}]
}

proc setup_path_cells {path_end} {
    global clock_frozen
    set cells {}
    set pins [[$path_end path] pins]
    set endpoint_inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    if {!$clock_frozen && $endpoint_inst ne "NULL" && $endpoint_inst ne "" && [string match ICG* [[$endpoint_inst getMaster] getName]]} {
        lappend cells $endpoint_inst
    }
    foreach {inst pin} [join [data_path_drivers $path_end]] {
        lappend cells $inst
    }
    return $cells
}

# The swaps mend a design that is nearly met. A level with more endpoints short than the window is
# left as it is for the flow's own repair, since each trial swap retimes the design: at the top, with
# over a thousand endpoints short, the rounds would take hours and could not close the gap. The window
# counts endpoints, not the worst slack: the routed top's first ECO (top_route_1) had its worst setup
# at -61.3 ps on a few dozen endpoints and, under a window of -50 ps on the worst slack, made no swap.
set setup_window_endpoints 300
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
set fast_scene [sta::find_scene fast]
set setup_swaps 0
set share [slvt_share]
# Two rounds left the rebuilt partition one endpoint 5.8 ps short of 1.000 ns after 8 swaps (B0 ECO of
# pe_signoff_5); each round reads the endpoints still short again.
set rounds 4
set short_count [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count [expr {$setup_window_endpoints + 1}] -endpoint_path_count 1]]
if {$short_count > $setup_window_endpoints} {
    puts [format "setup: more than %d endpoints short at the slow corner (worst %.1f ps); no setup swaps" \
              $setup_window_endpoints [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    set rounds 0
}
puts [format "SLVT share before the setup swaps: %.1f%%" [expr {100 * $share}]]
for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    puts "setup round $round: [llength $path_ends] endpoints short at the slow corner"
    if {[llength $path_ends] == 0} break
    set work {}
    foreach path_end $path_ends {
        lappend work [list [$path_end pin] [setup_path_cells $path_end]]
    }
    set swapped_round 0
    foreach item $work {
        lassign $item endpoint cells
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            set faster [flavour_master $master 1]
            if {$faster eq ""} continue
            if {[string match *_SL $faster] && $share >= $slvt_limit} continue
            set setup_before [get_property $endpoint slack_max]
            set hold_before [worst_hold]
            swap_master $inst $faster
            set setup_after [get_property $endpoint slack_max]
            set hold_after [worst_hold]
            if {$setup_after <= $setup_before || ($hold_after < $hold_margin_ps * 1e-12 && $hold_after < $hold_before)} {
                swap_master $inst $master
                continue
            }
            incr setup_swaps
            incr swapped_round
            if {[string match *_SL $faster]} {
                set share [slvt_share]
            }
            if {$setup_after >= 0} break
        }
    }
    puts "setup round $round: $swapped_round swaps"
    if {$swapped_round == 0} break
}
unset_case_analysis $test_pins
puts [format "setup swaps: %d; SLVT share after them: %.1f%%" $setup_swaps [expr {100 * [slvt_share]}]]
