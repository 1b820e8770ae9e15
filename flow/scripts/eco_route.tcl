# HOLD ECO WITH A ROUTING ROUND: THE DECISIONS
# Hold misses that the flavour swaps of eco.tcl cannot mend (a scan flop's SI pin fed straight from
# the flop before it has no cell to swap) get a delay cell at the endpoint, on the routed database
# after those swaps (eco.odb). Hold is read at the hold corners (ECO_HOLD_CORNERS, as in eco.tcl) with
# the routed layout's own extraction and the test pins free, so that shift paths count; the setup
# room is read at the slow corner in the same state, so shift paths count there too.
#
# Like eco.tcl, this session only decides: it writes eco_route_changes.tcl, and eco_route_apply.tcl
# makes the changes and routes them in a session of its own, on the database as it was read.
source flow/scripts/corners.tcl
# At the top, the partition's early views for minimum delays, where the stage asks for them
# (PARTITION_EARLY=1, early_views.tcl)
if {$level eq "mpp_top" && [info exists ::env(PARTITION_EARLY)] && $::env(PARTITION_EARLY)} {
    source flow/scripts/early_views.tcl
}
# A second round (ECO_ROUTE_ROUND=2) decides again on the first round's routed result, with names of
# its own for the new cells.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
if {$round ni {1 2}} {
    error "ECO_ROUTE_ROUND is $round, where the routing round has rounds 1 and 2"
}
set round_stage [expr {$round == 1 ? "eco_route" : "eco_route2"}]
set name_prefix [expr {$round == 1 ? "eco" : "eco2"}]
read_stage [expr {$round == 1 ? "eco" : "eco_route"}]
set_layers
set_flow_dont_use

# Only real misses get delay cells (ECO_ROUTE_HOLD_MARGIN_PS, 0 unless set): a routing round reroutes
# the whole level's detailed route, and in the rebuilt partition one stopped 40 minutes in with
# DRT-1231 (pins of untouched nets without an access point) after 17 cells went in at an 8 ps margin.
set hold_margin_ps [expr {[info exists ::env(ECO_ROUTE_HOLD_MARGIN_PS)] ? $::env(ECO_ROUTE_HOLD_MARGIN_PS) : 0}]
set hold_corners [expr {[info exists ::env(ECO_HOLD_CORNERS)] ? $::env(ECO_HOLD_CORNERS) : "fast"}]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$round_stage.spef
foreach corner $corners {
    read_spef -corner $corner $out/$round_stage.spef
}
file delete $out/$round_stage.spef
set ::clock_tree_built 1
read_constraints
set changes {}
set block [ord::get_db_block]

# Each clock driver's next drive size, for the resizes below
set next_size {
    ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
    BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
}

# PORT SKEW
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival of
# its clock's registers, at every corner (52.1 ps at 1.0416 ns). The top's tree leaves the registers
# spread about 100 ps either side of that mean at the slow corner, and port registers at both ends:
# the ingress's control registers on ungated leaves 88 ps early, the egress queue's output registers
# behind clock-gate copies 69 ps late (a probe of the routed top after the flavour swaps, eco.odb: 38
# of 1,881 port registers beyond the limit at the slow corner). Where a port register is off by more
# than ECO_PORT_SKEW_PS (48 unless set, under the limit by the routing round's own change) at some
# corner:
# - early registers of one clock net get a buffer in front of their clock pins, the cell whose delay
#   brings the group closest to the mean at every corner (tried in this session on the unrouted net);
# - late registers get their clock driver one size up in the fastest flavour, where that brings them
#   closer.
# A change that takes the worst setup slack at any corner below the floor (ECO_PORT_SKEW_SETUP_FLOOR_PS
# under zero, 0 unless set), or lowers it where it was already below, is not made. Hold is repaired
# after it, below, with the change in place. Ports in ECO_PORT_SKEW_SKIP (clocks, resets, test pins)
# are left out.
set port_skew_ps [expr {[info exists ::env(ECO_PORT_SKEW_PS)] ? $::env(ECO_PORT_SKEW_PS) : 48.0}]
set setup_floor [expr {-1e-12 * ([info exists ::env(ECO_PORT_SKEW_SETUP_FLOOR_PS)] ? $::env(ECO_PORT_SKEW_SETUP_FLOOR_PS) : 0.0)}]
set port_skip [expr {[info exists ::env(ECO_PORT_SKEW_SKIP)] ? $::env(ECO_PORT_SKEW_SKIP) : ""}]
set clock_delay_index 0
if {[info exists ::env(ECO_PORT_SKEW)] && $::env(ECO_PORT_SKEW)} {
    # The registers' latencies as the SDC's helper gives them (both edges' early and late midway),
    # {clock {pin {corner seconds}}}, macros left out.
    proc port_latencies {} {
        return [::clock_arrival::latencies [::clock_arrival::macros]]
    }
    set latencies [port_latencies]
    set means [dict create]
    dict for {clock pins} $latencies {
        set sums [dict create]
        dict for {pin by_corner} $pins {
            dict for {corner seconds} $by_corner {
                dict incr counts $clock,$corner
                dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
            }
        }
        dict for {corner sum} $sums {
            dict set means $clock $corner [expr {$sum / [dict get $counts $clock,$corner]}]
        }
    }
    # The registers on port paths: endpoints of the inputs' fan-out, start points of the outputs' fan-in
    set port_instances [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $port_skip || $name in {VDD VSS}} continue
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -flat]
        } else {
            set found [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $found {
            set inst_name [get_full_name [$pin instance]]
            if {$inst_name ne ""} {
                dict set port_instances $inst_name 1
            }
        }
    }
    # Offsets in ps at each corner of each port register's clock pin
    proc port_offsets {pin_names} {
        global means
        # The path iterators read arrivals as they stand: a search first, after any change.
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        set offsets [dict create]
        foreach name $pin_names {
            set pin [get_pins $name]
            set vertex [lindex [$pin vertices] 0]
            set edge [::clock_arrival::active_edge $vertex]
            dict for {clock by_corner} [::clock_arrival::at_vertex $vertex $edge] {
                if {![dict exists $means $clock]} continue
                dict for {corner seconds} $by_corner {
                    dict set offsets $name $corner [expr {($seconds - [dict get $means $clock $corner]) * 1e12}]
                }
            }
        }
        return $offsets
    }
    proc worst_offset {offsets} {
        set worst 0.0
        dict for {name by_corner} $offsets {
            dict for {corner ps} $by_corner {
                set worst [expr {max($worst, abs($ps))}]
            }
        }
        return $worst
    }
    proc worst_setup {} {
        global corners
        set worst {}
        foreach corner $corners {
            lappend worst [sta::worst_slack_scene [sta::find_scene $corner] max]
        }
        return $worst
    }
    set off_pins {}
    set early_by_net [dict create]
    set late_by_net [dict create]
    set port_pins 0
    dict for {clock pins} $latencies {
        dict for {pin by_corner} $pins {
            set inst_name [get_full_name [$pin instance]]
            if {![dict exists $port_instances $inst_name]} continue
            incr port_pins
            set name [get_full_name $pin]
            set offsets [port_offsets [list $name]]
            if {[worst_offset $offsets] <= $port_skew_ps} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            set early 0
            dict for {corner ps} [dict get $offsets $name] {
                if {$ps < 0} { set early 1 }
            }
            if {$early} {
                dict lappend early_by_net [$net getName] $name
            } else {
                dict lappend late_by_net [$net getName] $name
            }
        }
    }
    puts "port registers: $port_pins clock pins, early groups [dict size $early_by_net], late groups [dict size $late_by_net] beyond $port_skew_ps ps"
    set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    dict for {net_name pin_names} $early_by_net {
        set before [port_offsets $pin_names]
        set setup_before [worst_setup]
        incr clock_delay_index
        set buffer_name ${name_prefix}_clock_delay_$clock_delay_index
        # The buffer goes at the middle of its registers.
        set xs {}
        set ys {}
        foreach name $pin_names {
            set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set created [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin_names] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net -location [list $x $y]]
        set inst [sta::sta_to_db_inst $created]
        set best ""
        set best_worst [worst_offset $before]
        foreach cell $delay_cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set after [port_offsets $pin_names]
            set setup_after [worst_setup]
            set setup_ok 1
            foreach b $setup_before a $setup_after {
                if {$a < min($::setup_floor, $b) - 1e-13} { set setup_ok 0 }
            }
            puts [format "  %s (%d registers): worst offset %.1f ps with %s%s" $net_name [llength $pin_names] [worst_offset $after] $cell [expr {$setup_ok ? "" : ", setup falls"}]]
            if {$setup_ok && [worst_offset $after] < $best_worst} {
                set best $cell
                set best_worst [worst_offset $after]
            }
        }
        if {$best eq ""} {
            puts [format "  %s: no delay cell brings it closer than %.1f ps; left" $net_name [worst_offset $before]]
            # The trial buffer stays in this session only, as its fastest kind; nothing is written for it.
            $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells 0]]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        lappend changes [list eco_clock_delay $pin_names $best $buffer_name [format %.3f $x] [format %.3f $y]]
        puts [format "  %s: %s in front of %d clock pins, worst offset %.1f to %.1f ps" $net_name $best [llength $pin_names] [worst_offset $before] $best_worst]
    }
    dict for {net_name pin_names} $late_by_net {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set before [port_offsets $pin_names]
        if {![regexp {^([A-Z]+x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
            puts [format "  %s: driver %s not resized; left at %.1f ps" $net_name $master [worst_offset $before]]
            continue
        }
        set setup_before [worst_setup]
        set bigger [expr {[dict exists $next_size $size] ? [dict get $next_size $size] : $size}]
        set best ""
        set best_worst [worst_offset $before]
        foreach candidate [lsort -unique [list ${size}_ASAP7_75t_SL ${bigger}_ASAP7_75t_SL]] {
            if {$candidate eq $master} continue
            $inst swapMaster [[ord::get_db] findMaster $candidate]
            set after [port_offsets $pin_names]
            set setup_ok 1
            foreach b $setup_before a [worst_setup] {
                if {$a < min($::setup_floor, $b) - 1e-13} { set setup_ok 0 }
            }
            if {$setup_ok && [worst_offset $after] < $best_worst - 0.5} {
                set best $candidate
                set best_worst [worst_offset $after]
            }
        }
        if {$best eq ""} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts [format "  %s: driver %s, no faster size or flavour brings it closer than %.1f ps; left" $net_name $master [worst_offset $before]]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        lappend changes [list eco_resize [$inst getName] $master $best]
        puts [format "  %s: driver %s %s to %s, worst offset %.1f to %.1f ps" $net_name [$inst getName] $master $best [worst_offset $before] $best_worst]
    }
}

# SLEW ON THE ROUTED EXTRACTION
# The flow's electrical repairs read placement and global-route estimates, which follow a straight
# Steiner tree. At the top, nets from the row channel or the strip to the band are routed round the
# partitions, mostly up the column channel: in top_rebuild_5, 185 pins ended over sign-off's 320 ps
# limit at SS, on nets routed 1.5 to 3.5 times their bounding box (a BUFx16f's 110 um net routed 327
# um, 528 ps), and repair_design on that extraction left 79 of them, since its model keeps the
# straight tree. Each signal net with a pin over ECO_ROUTE_SLEW_PS (288 unless set, 10% under the
# limit) at any loaded corner, read here on this routed database's own extraction:
# - a buffer or inverter driver goes up to two drive sizes (and from RVT to LVT), where that brings
#   every pin of the net under the target with the same wires (tried in this session);
# - otherwise the net is split: its loads in groups of at most ECO_ROUTE_SPLIT_GROUP (8 unless set),
#   nearest together, each group behind a new buffer at half the length of the path that the route
#   can take to the group (round a partition through the column or the row channel where a straight
#   path crosses one). The split is written for eco_route_apply.tcl and made there, ahead of the delay
#   cells; it is not made in this session, whose hold figures below read the net as routed.
# - a path longer than two segments of ECO_ROUTE_SPLIT_SEGMENT_UM (150 unless set) gets a chain of
#   buffers (BUFx12f, LVT) in place of the one at its middle: one at every n-th part of its length,
#   so that no driver sees more than one part. In top_rebuild_6, with one buffer a path, the worst
#   pin left was a split buffer's own input (569 ps at SS), behind the first half of its path.
# On at the top, off in the partition, unless ECO_ROUTE_SLEW is set.
set route_slew [expr {[info exists ::env(ECO_ROUTE_SLEW)] ? $::env(ECO_ROUTE_SLEW) : ($level eq "mpp_top")}]
if {$route_slew} {
    set slew_target_ps [expr {[info exists ::env(ECO_ROUTE_SLEW_PS)] ? $::env(ECO_ROUTE_SLEW_PS) : 288.0}]
    set split_group [expr {[info exists ::env(ECO_ROUTE_SPLIT_GROUP)] ? $::env(ECO_ROUTE_SPLIT_GROUP) : 8}]
    set split_segment [expr {[info exists ::env(ECO_ROUTE_SPLIT_SEGMENT_UM)] ? $::env(ECO_ROUTE_SPLIT_SEGMENT_UM) : 150.0}]
    set dbu [$block getDbUnitsPerMicron]
    # The worst slew at a pin over the loaded corners, in ps
    set slew_scenes {}
    foreach corner $corners {
        lappend slew_scenes [sta::find_scene $corner]
    }
    proc pin_slew_ps {pin} {
        global slew_scenes
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [tcl::mathfunc::max $slew [$vertex slew_scenes_string $edge $slew_scenes max 0 3]]
            }
        }
        return $slew
    }
    # A net's loads, as timing pins
    proc net_loads {sta_net} {
        set loads {}
        foreach pin [get_pins -of_objects $sta_net] {
            if {[get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        return $loads
    }
    proc net_worst_slew {sta_net} {
        set worst 0.0
        foreach pin [net_loads $sta_net] {
            set worst [tcl::mathfunc::max $worst [pin_slew_ps $pin]]
        }
        return $worst
    }
    # The pins over the target, from the checker with the target as the design's limit (the session
    # writes no database, so the limit stays here)
    sta::worst_slack_cmd max
    set_max_transition $slew_target_ps [current_design]
    set report_file $out/reports/${round_stage}_slew.rpt
    report_check_types -max_slew -violators > $report_file
    set over_nets [dict create]
    set over_pins 0
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
        incr over_pins
        dict set over_nets [$net getName] [list $net [get_nets -of_objects $pin]]
    }
    close $report
    puts "slew: $over_pins pins on [dict size $over_nets] signal nets over $slew_target_ps ps"

    # The partitions' outlines, shrunk by 0.5 um so that a path along an edge does not cross one
    set partition_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "parse_engine"} continue
        set box [$inst getBBox]
        lappend partition_boxes [list [expr {[$box xMin] / double($dbu) + 0.5}] [expr {[$box yMin] / double($dbu) + 0.5}] \
            [expr {[$box xMax] / double($dbu) - 0.5}] [expr {[$box yMax] / double($dbu) - 0.5}]]
    }
    # The column channel's and the row channel's middle lines, between the partitions
    set channel_x ""
    set channel_y ""
    if {[llength $partition_boxes] == 4} {
        set xs {}
        set ys {}
        foreach box $partition_boxes {
            lappend xs [lindex $box 0] [lindex $box 2]
            lappend ys [lindex $box 1] [lindex $box 3]
        }
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set channel_x [expr {([lindex $xs 3] + [lindex $xs 4]) / 2.0}]
        set channel_y [expr {([lindex $ys 3] + [lindex $ys 4]) / 2.0}]
    }
    proc segment_crosses {x1 y1 x2 y2} {
        global partition_boxes
        foreach box $partition_boxes {
            lassign $box bx0 by0 bx1 by1
            if {max($x1, $x2) <= $bx0 || min($x1, $x2) >= $bx1} continue
            if {max($y1, $y2) <= $by0 || min($y1, $y2) >= $by1} continue
            return 1
        }
        return 0
    }
    proc path_length {points} {
        set length 0.0
        for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
            lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
            set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        return $length
    }
    proc path_clear {points} {
        for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
            lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
            if {[segment_crosses $x1 $y1 $x2 $y2]} {
                return 0
            }
        }
        return 1
    }
    # The shortest clear path from the driver to the group, as corner points: straight (either corner),
    # or round through the column channel, the row channel or both.
    proc clear_path {xd yd xg yg} {
        global channel_x channel_y
        set candidates [list [list $xd $yd $xg $yd $xg $yg] [list $xd $yd $xd $yg $xg $yg]]
        if {$channel_x ne ""} {
            lappend candidates [list $xd $yd $channel_x $yd $channel_x $yg $xg $yg]
            lappend candidates [list $xd $yd $xd $channel_y $xg $channel_y $xg $yg]
            lappend candidates [list $xd $yd $channel_x $yd $channel_x $channel_y $xg $channel_y $xg $yg]
            lappend candidates [list $xd $yd $xd $channel_y $channel_x $channel_y $channel_x $yg $xg $yg]
        }
        set best ""
        set best_length 0.0
        foreach points $candidates {
            if {![path_clear $points]} continue
            set length [path_length $points]
            if {$best eq "" || $length < $best_length} {
                set best $points
                set best_length $length
            }
        }
        if {$best eq ""} {
            set best [lindex $candidates [expr {$channel_x ne "" ? 2 : 0}]]
        }
        return $best
    }
    # The point at a given length along a path
    proc point_at {points along} {
        for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
            lassign [lrange $points $i [expr {$i + 3}]] x1 y1 x2 y2
            set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$step >= $along} {
                set f [expr {$step > 0 ? $along / $step : 0.0}]
                return [list [expr {$x1 + ($x2 - $x1) * $f}] [expr {$y1 + ($y2 - $y1) * $f}]]
            }
            set along [expr {$along - $step}]
        }
        return [lrange $points end-1 end]
    }
    # The buffers of one group's split, from the loads back towards the driver, as x y pairs: the path
    # cut into n equal parts (n = 2, or more where a part would be longer than split_segment), with a
    # buffer at each cut; with several groups (at_group), the first stands at the group's middle and
    # the path's cuts come ahead of it.
    proc split_points {xd yd xg yg at_group} {
        global split_segment
        set path [clear_path $xd $yd $xg $yg]
        set length [path_length $path]
        set parts [expr {max(2, int(ceil($length / $split_segment)))}]
        if {$at_group && $length <= $split_segment} {
            set parts 1
        }
        set points {}
        if {$at_group} {
            lappend points $xg $yg
        }
        for {set k [expr {$parts - 1}]} {$k >= 1} {incr k -1} {
            lappend points {*}[point_at $path [expr {$length * $k / $parts}]]
        }
        return [list $points $length]
    }
    # Loads in groups of at most split_group, by halving the longer side of their box
    proc group_loads {loads} {
        global split_group
        if {[llength $loads] <= $split_group} {
            return [list $loads]
        }
        set xs {}
        set ys {}
        foreach load $loads {
            lappend xs [lindex $load 1]
            lappend ys [lindex $load 2]
        }
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]]] [group_loads [lrange $sorted $half end]]]
    }
    proc iterm_xy {iterm} {
        global dbu
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    set slew_resizes 0
    set splits 0
    set split_index 0
    dict for {net_name entry} $over_nets {
        lassign $entry net sta_net
        set before [net_worst_slew $sta_net]
        # The driver: a cell's output, a port or a partition's pin
        set driver [$net getFirstOutput]
        set xd ""
        set driver_name "port"
        if {$driver ne "NULL" && $driver ne ""} {
            lassign [iterm_xy $driver] xd yd
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set driver_name "[$inst getName] ($master)"
            # A buffer or inverter two sizes up at most, LVT for RVT
            if {[regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size kind flavour]} {
                set flavour_to [expr {$flavour eq "R" ? "L" : $flavour}]
                set tried {}
                set step $size
                foreach n {1 2} {
                    if {[dict exists $next_size $step]} {
                        set step [dict get $next_size $step]
                    }
                    lappend tried ${step}_ASAP7_75t_$flavour_to
                }
                set chosen ""
                foreach candidate [lsort -unique $tried] {
                    if {$candidate eq $master || [[ord::get_db] findMaster $candidate] eq "NULL"} continue
                    $inst swapMaster [[ord::get_db] findMaster $candidate]
                    set after [net_worst_slew $sta_net]
                    if {$after <= $slew_target_ps} {
                        set chosen $candidate
                        break
                    }
                }
                if {$chosen ne ""} {
                    lappend changes [list eco_resize [$inst getName] $master $chosen]
                    incr slew_resizes
                    puts [format "  slew net %s: %.1f ps, driver %s %s to %s, %.1f ps" $net_name $before [$inst getName] $master $chosen [net_worst_slew $sta_net]]
                    continue
                }
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        } else {
            set bterm [lindex [$net getBTerms] 0]
            if {$bterm eq "" || $bterm eq "NULL"} continue
            set box [$bterm getBBox]
            set xd [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set yd [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set driver_name "port [$bterm getName]"
        }
        # Split: every load of the net, in groups
        set loads {}
        foreach pin [net_loads $sta_net] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            lassign [iterm_xy $iterm] x y
            lappend loads [list [get_full_name $pin] $x $y]
        }
        if {[llength $loads] == 0} continue
        set groups [group_loads $loads]
        set cell [expr {[llength $groups] == 1 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
        foreach group $groups {
            set xs {}
            set ys {}
            set pins {}
            foreach load $group {
                lappend pins [lindex $load 0]
                lappend xs [lindex $load 1]
                lappend ys [lindex $load 2]
            }
            set xg [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set yg [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            # With several groups, each group's buffer stands at its middle, and the driver's net runs
            # to the buffers, through a chain where the path is long.
            lassign [split_points $xd $yd $xg $yg [expr {[llength $groups] > 1}]] points length
            set rounded {}
            foreach value $points {
                lappend rounded [format %.3f $value]
            }
            incr split_index
            lappend changes [list eco_split $pins $cell ${name_prefix}_slew_$split_index {*}$rounded]
            puts [format "  slew net %s: %.1f ps from %s, %s for %d loads, %d buffers at %s (path %.1f um)" $net_name $before $driver_name $cell [llength $pins] [expr {[llength $rounded] / 2}] $rounded $length]
        }
        incr splits
    }
    puts "slew: $slew_resizes drivers resized, $splits nets split"
}

# DELAY CELLS
# The longer delay cell where the endpoint's setup room allows it, else a small buffer. Each adds
# some 10 to 20 ps at the fast corner (ECO_ROUTE_CELL_PS, 12 unless set, is the count's basis); an
# endpoint gets a chain of as many as its miss needs, up to ECO_ROUTE_MAX_CHAIN (4 unless set), as far
# as its setup room at the slow corner allows (the second figure of each cell, per cell). A miss that
# needs more is listed and left for the flow.
set cells {
    {HB1xp67_ASAP7_75t_R 80}
    {BUFx2_ASAP7_75t_R 40}
}
set cell_ps [expr {[info exists ::env(ECO_ROUTE_CELL_PS)] ? $::env(ECO_ROUTE_CELL_PS) : 12.0}]
set max_chain [expr {[info exists ::env(ECO_ROUTE_MAX_CHAIN)] ? $::env(ECO_ROUTE_MAX_CHAIN) : 4}]
set short [find_timing_paths -path_delay min -scenes $hold_corners -slack_max $hold_margin_ps -group_path_count 2000 -endpoint_path_count 1]
puts "hold endpoints under $hold_margin_ps ps at the hold corners ($hold_corners): [llength $short]"
# The path ends are read out before any other query, which would retime the design and free them.
set endpoints {}
foreach path_end $short {
    lappend endpoints [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
set index 0
set left 0
foreach endpoint $endpoints {
    lassign $endpoint name hold_ps
    # A path end gives its slack in seconds, a pin's property in the SDC's unit (ps).
    set setup_ps [get_property [get_pins $name] slack_max]
    set count [expr {max(1, int(ceil(($hold_margin_ps - $hold_ps) / $cell_ps)))}]
    if {$count > $max_chain} {
        puts [format "  %-70s hold %7.1f ps: needs %d delay cells, more than %d; left" $name $hold_ps $count $max_chain]
        incr left
        continue
    }
    set chosen ""
    foreach entry $cells {
        lassign $entry cell room_ps
        if {$setup_ps >= $count * $room_ps} {
            set chosen $cell
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "  %-70s hold %7.1f ps, setup %7.1f ps: no room for %d delay cells; left" $name $hold_ps $setup_ps $count]
        incr left
        continue
    }
    for {set n 0} {$n < $count} {incr n} {
        incr index
        lappend changes [list eco_hold_cell $name $chosen ${name_prefix}_hold_$index]
    }
    puts [format "  %-70s hold %7.1f ps, setup %7.1f ps: %d x %s" $name $hold_ps $setup_ps $count $chosen]
}
puts "endpoints left without delay cells: $left"

# CLOCK SLEW
# A clock net whose register, macro or clock-gate clock pins still see more than the target at the
# typical corner after eco.tcl's faster flavours (sign-off's limit is 60 ps) gets its driver one drive
# size up, in the same flavour. The new size has another footprint, so the cell is legalized again and
# its nets are routed again with the delay cells'. The routed top's ECO left 95.4 ps on clock-gate
# copies that drive their registers over long wires (top_route_1).
#
# Clock gates count as sinks here like registers: the top hangs its gate copies on the tree's leaves
# (flow/mpp_top/gate_clock.tcl), and a leaf read at its register pins alone kept 91.9 ps on 16 gate
# copies spread over 83 um, since the clone below then split its registers but not its gates
# (top_rebuild_12).
set clock_slew_target_ps [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 56}]
if {[lsearch -exact $corners typical] >= 0} {
    set typical_scenes [list [sta::find_scene typical]]
    set worst_by_net [dict create]
    set sinks_by_net [dict create]
    set clock_sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_sinks [get_full_name $pin] $pin
    }
    set gate_sinks 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} continue
        set name [$inst getName]/CLK
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            error "clock gate pin $name: timing holds [llength $pin] pins of that name"
        }
        if {![dict exists $clock_sinks $name]} {
            dict set clock_sinks $name $pin
            incr gate_sinks
        }
    }
    puts "clock pins read for slew: [dict size $clock_sinks], of which clock gates' $gate_sinks"
    dict for {pin_name pin} $clock_sinks {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [tcl::mathfunc::max $slew [$vertex slew_scenes_string $edge $typical_scenes max 0 3]]
            }
        }
        set name [$net getName]
        if {![dict exists $worst_by_net $name] || $slew > [lindex [dict get $worst_by_net $name] 1]} {
            dict set worst_by_net $name [list $net $slew $pin_name]
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            dict lappend sinks_by_net $name [list $pin_name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }

    # SETUP ROOM OF A CLONE
    # A clone gives both halves of the net an earlier clock: the moved half gets a driver of its own
    # with a short wire and half the load, and the half that stays gets the driver with half its load.
    # A register that captures there with less setup room than that gain misses setup, and once the
    # tree is frozen for B0 nothing mends it: top_rebuild_12's B0 ECO ended at -24.8 ps on
    # u_store/g_forward[1].select[2], clocked by a clone that its second round made for 56.2 ps. The
    # gain is bounded by the stage's delay as it stands, from the driver's input to the sink at the slow
    # corner: all of it is counted for the moved half and half of it for the rest. A sink's room is the
    # least setup slack at the slow corner over its data pins; for a clock gate, over its own enable
    # pins and the data pins of the cells on its gated clock. A clone is made of the half with the
    # worst pin, or else of the other half, where the rooms allow it; otherwise the net is left and
    # named, with its figures.
    sta::worst_slack_cmd max
    proc clone_scene_arrival_ps {pin} {
        set vertex [lindex [$pin vertices] 0]
        set found {}
        dict for {clock by_corner} [::clock_arrival::at_vertex $vertex rise] {
            if {[dict exists $by_corner slow]} {
                lappend found [expr {[dict get $by_corner slow] * 1e12}]
            }
        }
        if {[llength $found] == 0} {
            error "no clock arrival at the slow corner at [get_full_name $pin]"
        }
        return [tcl::mathfunc::max {*}$found]
    }
    proc capture_room_ps {pin_name} {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set inst [$iterm getInst]
        set cells [list [list $inst [$iterm getNet]]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL" && $gated ne ""} {
                foreach load [$gated getITerms] {
                    if {[$load isInputSignal]} {
                        lappend cells [list [$load getInst] $gated]
                    }
                }
            }
        }
        set room inf
        foreach cell $cells {
            lassign $cell load_inst clock_net
            foreach pin_iterm [$load_inst getITerms] {
                if {![$pin_iterm isInputSignal]} continue
                set pin_net [$pin_iterm getNet]
                if {$pin_net eq "NULL" || $pin_net eq "" || $pin_net eq $clock_net} continue
                set data_pin [get_pins [$load_inst getName]/[[$pin_iterm getMTerm] getName]]
                # In the SDC's unit, ps; an unconstrained pin reads as a huge slack
                set slack [get_property $data_pin slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set room [expr {min($room, $slack)}]
                }
            }
        }
        return $room
    }

    # A buffer of BUFx10 or larger whose net is still over the target is held by its wire, not its
    # drive: top_rebuild_7 signed off at 70.8 ps on one register far from the other 20 sinks of its
    # leaf after BUFx8 to BUFx10, which took 78.5 ps only to 70.8. Such a net's sinks are halved
    # across the longer side of their box, and a half gets a clone of the driver at its middle, fed
    # from the driver's input: the same level of the tree, with a short wire each.
    set clone_sizes {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set clones 0
    set clones_held 0
    set resizes 0
    dict for {name entry} $worst_by_net {
        lassign $entry net slew worst_name
        if {$slew <= $clock_slew_target_ps} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_(R|L|SL))$} $master -> size suffix]} {
            puts [format "  clock net %s: %.1f ps, driver %s not resized" $name $slew $master]
            continue
        }
        if {$size in $clone_sizes} {
            set sinks [expr {[dict exists $sinks_by_net $name] ? [dict get $sinks_by_net $name] : {}}]
            if {[llength $sinks] < 2} {
                puts [format "  clock net %s: %.1f ps, one sink behind %s; left" $name $slew $master]
                continue
            }
            set xs {}
            set ys {}
            foreach sink $sinks {
                lappend xs [lindex $sink 1]
                lappend ys [lindex $sink 2]
            }
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -real -index $axis $sinks]
            set half [expr {[llength $sorted] / 2}]
            set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
            set first 1
            if {[lsearch -exact -index 0 [lindex $parts 0] $worst_name] >= 0} {
                set first 0
            }
            # The stage's delay now, and each half's least room
            set driver_input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set driver_input [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
            if {$driver_input eq ""} {
                error "clock driver [$inst getName] has no input pin"
            }
            set input_ps [clone_scene_arrival_ps $driver_input]
            set stage_ps 0.0
            foreach sink $sinks {
                set stage_ps [expr {max($stage_ps, [clone_scene_arrival_ps [get_pins [lindex $sink 0]]] - $input_ps)}]
            }
            set rooms {}
            foreach part $parts {
                set room inf
                foreach sink $part {
                    set room [expr {min($room, [capture_room_ps [lindex $sink 0]])}]
                }
                lappend rooms $room
            }
            set moved_index -1
            foreach index [list $first [expr {1 - $first}]] {
                set moved_room [lindex $rooms $index]
                set kept_room [lindex $rooms [expr {1 - $index}]]
                if {$moved_room >= $stage_ps && $kept_room >= $stage_ps / 2.0} {
                    set moved_index $index
                    break
                }
            }
            if {$moved_index < 0} {
                incr clones_held
                puts [format "  clock net %s: %.1f ps at the typical corner at %s; no clone: the halves' setup room %.1f and %.1f ps against a stage of %.1f ps at the slow corner; left" \
                    $name $slew $worst_name [lindex $rooms 0] [lindex $rooms 1] $stage_ps]
                continue
            }
            set moved [lindex $parts $moved_index]
            set pins {}
            set cx 0.0
            set cy 0.0
            foreach sink $moved {
                lappend pins [lindex $sink 0]
                set cx [expr {$cx + [lindex $sink 1] / [llength $moved]}]
                set cy [expr {$cy + [lindex $sink 2] / [llength $moved]}]
            }
            incr clones
            set clone_name ${name_prefix}_clock_clone_$clones
            lappend changes [list eco_clock_clone [$inst getName] $pins $master $clone_name [format %.3f $cx] [format %.3f $cy]]
            puts [format "  clock net %s: %.1f ps at the typical corner at %s, %s cloned as %s for %d of %d sinks at %.3f %.3f (setup room %.1f ps moved, %.1f ps kept, stage %.1f ps)" \
                $name $slew $worst_name [$inst getName] $clone_name [llength $pins] [llength $sinks] $cx $cy \
                [lindex $rooms $moved_index] [lindex $rooms [expr {1 - $moved_index}]] $stage_ps]
            continue
        }
        if {![dict exists $next_size $size]} {
            # The largest size: the fastest flavour at least, in the same footprint
            if {$suffix eq "_ASAP7_75t_SL"} {
                puts [format "  clock net %s: %.1f ps, driver %s has no larger size or faster flavour here" $name $slew $master]
                continue
            }
            set faster ${size}_ASAP7_75t_SL
            lappend changes [list eco_resize [$inst getName] $master $faster]
            incr resizes
            puts [format "  clock net %s: %.1f ps at the typical corner, %s %s to %s (largest size)" $name $slew [$inst getName] $master $faster]
            continue
        }
        set bigger [dict get $next_size $size]$suffix
        lappend changes [list eco_resize [$inst getName] $master $bigger]
        incr resizes
        puts [format "  clock net %s: %.1f ps at the typical corner, %s %s to %s" $name $slew [$inst getName] $master $bigger]
    }
    puts "clock drivers one size up: $resizes, cloned: $clones, left for want of setup room: $clones_held"
} else {
    puts "no typical corner loaded: clock slew not read"
}

set file [open $out/${round_stage}_changes.tcl w]
puts $file "# Written by flow/scripts/eco_route.tcl: delay cells for eco_route_apply.tcl"
foreach change $changes {
    puts $file $change
}
close $file
puts "ECO delay cells: [llength $changes], in $out/${round_stage}_changes.tcl"
