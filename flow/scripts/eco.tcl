# TIMING ECO ON THE ROUTED DATABASE
# Mends what routing leaves by swapping cells between the kit's threshold-voltage flavours, which
# share one footprint and one set of pin shapes: no cell moves and no wire changes, so the routing
# stays as it was signed off for DRC and LVS, and only the GDS is written again. It mends clock pins
# over the slew limit at the typical corner (a faster leaf driver) and hold at the fast corner, and at
# the slow one where the level's rule asks (slower cells on the short path, as long as no setup path
# through them falls below zero or below where it stood). Every corner is read from the routed layout's own extraction, one SPEF for each corner.
# A repair that would need new cells (hold buffers) needs a routing round, which this stage does not do.
#
# This session only decides: it writes the changes to eco_changes.tcl, and eco_apply.tcl makes them on
# the routed database as it was read, in a session of its own. A database written after the extraction
# here came out with its wires rewritten (its DEF had a quarter of the wire lines, and nine M2 shapes
# at scan flops went missing from the GDS, which sign-off's lvs found).
source flow/scripts/corners.tcl
# The start database: the routed one in the flow, the signed-off A0 database for the B0 ECO (ECO_FROM).
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
# At the top, the partition's early views for minimum delays, where the stage asks for them
# (PARTITION_EARLY=1, early_views.tcl)
if {$level eq "mpp_top" && [info exists ::env(PARTITION_EARLY)] && $::env(PARTITION_EARLY)} {
    source flow/scripts/early_views.tcl
}
read_stage $eco_from
set_layers
set_flow_dont_use
set block [ord::get_db_block]

# Hold margin: flat timing at the top reads hold inside a partition a few picoseconds worse than the
# partition alone, so the margin covers that at both levels.
set hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 8}]
# Sign-off's clock slew limit is 60 ps at the typical corner; the ECO aims under it.
set clock_slew_target_ps [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 56}]

# Clock tree frozen (ECO_CLOCK_FROZEN=1, the B0 ECO): the clock slew, clock root and hold-at-the-clocks
# steps are left out, the setup step keeps clock gates as they are, and a swap of any cell on a clock
# net stops the run.
set clock_frozen [expr {[info exists ::env(ECO_CLOCK_FROZEN)] && $::env(ECO_CLOCK_FROZEN)}]
proc clock_tree_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set changes {}
# Masters of the cells that the ECO swaps, as they were read
set original_master [dict create]
proc swap_master {inst master} {
    global original_master clock_frozen
    set name [$inst getName]
    if {$clock_frozen && [clock_tree_cell $inst]} {
        error "clock tree frozen: $name ([[$inst getMaster] getName]) is a clock tree cell"
    }
    if {![dict exists $original_master $name]} {
        dict set original_master $name [[$inst getMaster] getName]
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# NAMES
# Databases stitched before fcec7e2 named each scan_out gate after its port (scan_out[N]_gate), and
# the bracket in an instance name breaks the match of its pins in a SPEF. The stitch names them
# scan_out_gate_N since; here the old names are mended in place.
foreach inst [$block getInsts] {
    if {[regexp {^scan_out\[([0-9]+)\]_gate$} [$inst getName] -> chain]} {
        set old [$inst getName]
        $inst rename scan_out_gate_$chain
        lappend changes [list eco_rename $old [$inst getName]]
        puts "renamed $old to [$inst getName]"
    }
}

# PARASITICS
define_process_corner -ext_model_index 0 X
proc extract_all {name} {
    global platform out corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $out/$name.spef
    }
}

# Setup is read with the test pins in their functional state, as the flow repairs it; hold with them
# free, so that the shift paths count too.
proc report_eco {label} {
    global corners
    set test_pins [get_ports {scan_en test_mode}]
    set_case_analysis 0 $test_pins
    set setup {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        dict set setup $corner [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max]]
    }
    unset_case_analysis $test_pins
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "%-12s %-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps  hold tns %9.1f ps" $label $corner \
            [expr {[lindex [dict get $setup $corner] 0] * 1e12}] \
            [expr {[lindex [dict get $setup $corner] 1] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

# Worst slew at a pin, in ps, at one corner
proc pin_slew_ps {pin corner} {
    set scenes [list [sta::find_scene $corner]]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $scenes max 0 3]
            if {$value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

extract_all eco_before
set ::clock_tree_built 1
read_constraints
report_eco before

# CLOCK SLEW
# Each clock net that drives a register or SRAM clock pin over the target at the typical corner gets
# its driver one size up.
# The same cell one flavour faster, and one flavour slower
proc flavour_master {master step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch -exact $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $stem[lindex $order $index]
}
set resized 0
set worst_by_net [dict create]
set clock_pins {}
if {!$clock_frozen} {
    set clock_pins [all_registers -clock_pins]
}
foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set slew [pin_slew_ps $pin typical]
    set name [$net getName]
    if {![dict exists $worst_by_net $name] || $slew > [lindex [dict get $worst_by_net $name] 1]} {
        dict set worst_by_net $name [list $net $slew [get_full_name $pin]]
    }
}
dict for {name entry} $worst_by_net {
    lassign $entry net worst worst_pin
    if {$worst <= $clock_slew_target_ps} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set bigger [flavour_master $master 1]
    if {$bigger eq ""} {
        puts "clock net $name: [format %.1f $worst] ps at $worst_pin, driver $master has no faster flavour"
        continue
    }
    swap_master $inst $bigger
    incr resized
    puts "clock net $name: [format %.1f $worst] ps at $worst_pin, [$inst getName] $master to $bigger"
}
if {$clock_frozen} {
    puts "clock slew step left out: clock tree frozen"
}
puts "clock drivers resized: $resized"

# HOLD
# For each endpoint under the margin at the hold corners, the cells of its data path are tried one
# flavour slower, nearest the endpoint first; a swap stays if the endpoint's hold slack rose and no
# setup path through the cell fell below zero or below where it stood. The hold corners are the fast
# one unless the level's rule names more (ECO_HOLD_CORNERS): at the top, a port register clocked after
# the mean arrival needs more hold delay at the slow corner than at the fast one (top_cts_3).
set hold_corners [expr {[info exists ::env(ECO_HOLD_CORNERS)] ? $::env(ECO_HOLD_CORNERS) : "fast"}]
proc worst_hold {} {
    global hold_corners
    set worst 1.0
    foreach corner $hold_corners {
        set worst [tcl::mathfunc::min $worst [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    return $worst
}
proc data_path_drivers {path_end} {
    set drivers {}
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} break
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            break
        }
        if {[$pin is_driver] && !($::clock_frozen && [clock_tree_cell $inst])} {
            lappend drivers [list $inst $pin]
        }
    }
    return $drivers
}

# Worst setup slack and total negative setup slack at the slow corner, test pins at 0
proc setup_state {} {
    set test_pins [get_ports {scan_en test_mode}]
    set_case_analysis 0 $test_pins
    set scene [sta::find_scene slow]
    set state [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max]]
    unset_case_analysis $test_pins
    return $state
}
proc hold_tns {} {
    global hold_corners
    set total 0.0
    foreach corner $hold_corners {
        set total [expr {$total + [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]
    }
    return $total
}

# CLOCK ROOT
# A level whose register tree was balanced against hardened blocks before they were routed can find
# the balance off once the blocks' views and its own clock wires are extracted. The register tree's
# shared cells are then tried one flavour faster, which moves every top register earlier by the same
# amount and leaves the partitions' branches as they are: each cell of the root's delay chain on its
# own (ECO_CLOCK_CHAIN, a name pattern), then each level of the trunk as one group (ECO_CLOCK_TRUNK,
# one pattern a level). In top_route_1 this step took 72 swaps against partitions' views that had
# been timed without wires (their registers 108 ps early at the slow corner), and flat timing then
# read the partitions' inputs 94 ps short of hold; with the views timed on their SPEF the same step
# finds nothing to take.
# A step stays if none of four figures fell (the total negative and the worst hold slack at the hold
# corners, the worst and the total negative setup slack at the slow corner) by more than 0.1 ps and at
# least one rose by more; port budgets follow, since they are taken from a register's clock pin. A
# second pass tries again only the steps that the first kept, so that a cell can go two flavours faster.
set root_swaps 0
set clock_steps {}
if {[info exists ::env(ECO_CLOCK_CHAIN)] && $::env(ECO_CLOCK_CHAIN) ne ""} {
    set names {}
    foreach cell [get_cells $::env(ECO_CLOCK_CHAIN)] {
        lappend names [get_full_name $cell]
    }
    foreach name [lsort -dictionary $names] {
        lappend clock_steps [list $name]
    }
}
if {[info exists ::env(ECO_CLOCK_TRUNK)]} {
    foreach pattern $::env(ECO_CLOCK_TRUNK) {
        set names {}
        foreach cell [get_cells $pattern] {
            lappend names [get_full_name $cell]
        }
        if {[llength $names] > 0} {
            lappend clock_steps $names
        }
    }
}
# The partitions' branches (ECO_CLOCK_BRANCH, one pattern a group) go the other way: a branch one
# flavour faster moves that partition's registers earlier and leaves the top's as they are. Each group
# is tried after the trunk, under the same rule.
if {[info exists ::env(ECO_CLOCK_BRANCH)]} {
    foreach pattern $::env(ECO_CLOCK_BRANCH) {
        set names {}
        foreach cell [get_cells $pattern] {
            lappend names [get_full_name $cell]
        }
        if {[llength $names] > 0} {
            lappend clock_steps $names
        }
    }
}
if {$clock_frozen && [llength $clock_steps] > 0} {
    error "clock tree frozen, but the rule names [llength $clock_steps] clock root steps"
}
puts "clock root steps: [llength $clock_steps]"
set kept_steps {}
for {set pass 1} {$pass <= 2} {incr pass} {
    if {$pass == 2} {
        set clock_steps $kept_steps
    }
    foreach step $clock_steps {
        set masters {}
        set faster {}
        foreach name $step {
            set master [[[$block findInst $name] getMaster] getName]
            lappend masters $master
            lappend faster [flavour_master $master 1]
        }
        if {"" in $faster} {
            continue
        }
        set tns_before [hold_tns]
        set worst_before [worst_hold]
        lassign [setup_state] setup_before setup_tns_before
        foreach name $step master $faster {
            swap_master [$block findInst $name] $master
        }
        set tns_after [hold_tns]
        set worst_after [worst_hold]
        lassign [setup_state] setup_after setup_tns_after
        set text [format "pass %d, %s (%d cells) %s to %s: hold tns %.1f to %.1f ps, worst hold %.1f to %.1f ps, setup %.1f to %.1f ps, setup tns %.1f to %.1f ps" \
            $pass [lindex $step 0] [llength $step] [lindex $masters 0] [lindex $faster 0] [expr {$tns_before * 1e12}] [expr {$tns_after * 1e12}] \
            [expr {$worst_before * 1e12}] [expr {$worst_after * 1e12}] [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
            [expr {$setup_tns_before * 1e12}] [expr {$setup_tns_after * 1e12}]]
        # A change of less than 0.1 ps counts as none.
        set fell 0
        set rose 0
        foreach before [list $tns_before $worst_before $setup_before $setup_tns_before] after [list $tns_after $worst_after $setup_after $setup_tns_after] {
            if {$after < $before - 1e-13} {
                set fell 1
            } elseif {$after > $before + 1e-13} {
                set rose 1
            }
        }
        if {$fell || !$rose} {
            foreach name $step master $masters {
                swap_master [$block findInst $name] $master
            }
            puts "clock root: refused, $text"
            continue
        }
        incr root_swaps [llength $step]
        lappend kept_steps $step
        puts "clock root: $text"
    }
}
puts "clock root swaps: $root_swaps"

# SETUP
# Before hold, at the top only so far (ECO_SETUP=1 in its rule): see eco_setup.tcl.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
    source flow/scripts/eco_setup.tcl
}

set hold_swaps 0
set slow_scene [sta::find_scene slow]
for {set round 1} {$round <= 3} {incr round} {
    set path_ends [find_timing_paths -path_delay min -scenes $hold_corners -slack_max [expr {$hold_margin_ps}] -group_path_count 500 -endpoint_path_count 1]
    puts "hold round $round: [llength $path_ends] endpoints under $hold_margin_ps ps at the hold corners ($hold_corners)"
    if {[llength $path_ends] == 0} break
    # Paths are read before any swap, which retimes the design.
    set work {}
    foreach path_end $path_ends {
        lappend work [list [$path_end pin] [data_path_drivers $path_end]]
    }
    set swapped_round 0
    foreach item $work {
        lassign $item endpoint drivers
        set endpoint_name [get_full_name $endpoint]
        foreach driver $drivers {
            lassign $driver inst out_pin
            set master [[$inst getMaster] getName]
            set slower [flavour_master $master -1]
            if {$slower eq ""} continue
            set hold_before [get_property $endpoint slack_min]
            set through_before [get_property $out_pin slack_max]
            swap_master $inst $slower
            set hold_after [get_property $endpoint slack_min]
            set through_after [get_property $out_pin slack_max]
            if {$hold_after <= $hold_before || ($through_after < 0 && $through_after < $through_before)} {
                swap_master $inst $master
                continue
            }
            incr hold_swaps
            incr swapped_round
            puts "hold: [$inst getName] $master to $slower, $endpoint_name from $hold_before to $hold_after"
            if {$hold_after >= $hold_margin_ps} break
        }
    }
    if {$swapped_round == 0} break
}
puts "hold swaps: $hold_swaps"

# HOLD AT THE CLOCKS
# An endpoint still below zero whose data path has no cell to swap (a scan flop's SI pin fed straight
# from the flop before it: pe_signoff_4) is mended at its clocks: the driver of the launching
# register's clock pin one flavour slower, or that of the capturing register one flavour faster. A
# swap stays only where the endpoint's hold rose, the worst hold at the hold corners did not fall,
# and neither the worst setup slack nor the total negative setup slack at the slow corner (test pins
# at 0) fell.
# The kit's registers take their clock on pin CLK.
proc clock_driver {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return ""
    }
    return [$driver getInst]
}
set clock_swaps 0
set path_ends [find_timing_paths -path_delay min -scenes $hold_corners -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
if {$clock_frozen} {
    puts "hold at the clocks left out: clock tree frozen, [llength $path_ends] endpoints below zero"
    set path_ends {}
}
set work {}
foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    set capture [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    set launch [sta::sta_to_db_inst [[lindex $pins end] instance]]
    lappend work [list [get_full_name [$path_end pin]] $launch $capture]
}
puts "endpoints below zero after the swaps: [llength $work]"
# The design-wide figures change only when a swap stays, so they are kept between tries, and a try
# whose endpoint does not gain is undone before the setup side is timed: each setup reading sets the
# test pins' case analysis and times the whole design again (in top_eco_2 this step took 48 minutes
# for 14 swaps when every try was timed in full).
set worst_before [worst_hold]
lassign [setup_state] setup_before tns_before
foreach item $work {
    lassign $item endpoint_name launch capture
    set endpoint [get_pins $endpoint_name]
    foreach {inst step} [list $launch -1 $capture 1] {
        if {$inst eq "NULL" || $inst eq ""} continue
        set driver [clock_driver $inst]
        if {$driver eq ""} continue
        set master [[$driver getMaster] getName]
        set other [flavour_master $master $step]
        if {$other eq ""} continue
        set hold_before [get_property $endpoint slack_min]
        swap_master $driver $other
        set hold_after [get_property $endpoint slack_min]
        if {$hold_after <= $hold_before} {
            swap_master $driver $master
            continue
        }
        set worst_after [worst_hold]
        if {$worst_after < $worst_before} {
            swap_master $driver $master
            continue
        }
        lassign [setup_state] setup_after tns_after
        if {$setup_after < $setup_before || $tns_after < $tns_before} {
            swap_master $driver $master
            continue
        }
        set worst_before $worst_after
        set setup_before $setup_after
        set tns_before $tns_after
        incr clock_swaps
        puts "hold at the clock: [$driver getName] $master to $other, $endpoint_name from $hold_before to $hold_after"
        if {$hold_after >= 0} break
    }
}
puts "clock swaps for hold: $clock_swaps"

# RESULT
# The wires are unchanged, so the extraction stands.
report_eco after
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set worst_clock_slew [tcl::mathfunc::max $worst_clock_slew [pin_slew_ps $pin typical]]
}
puts [format "worst clock pin slew at the typical corner: %.1f ps" $worst_clock_slew]
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -format end
report_design_area
file delete $out/eco_before.spef
if {[sta::worst_slack_scene [sta::find_scene fast] min] < 0} {
    puts "hold is still missed at the fast corner after the swaps: a routing round with hold buffers is needed"
}

# CHANGES
dict for {name master} $original_master {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        lappend changes [list eco_swap $name $master $now]
    }
}
set file [open $out/eco_changes.tcl w]
puts $file "# Written by flow/scripts/eco.tcl: the ECO's changes to the routed database, applied by eco_apply.tcl"
foreach change $changes {
    puts $file $change
}
close $file
puts "ECO changes: [llength $changes], in $out/eco_changes.tcl"
