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
read_stage eco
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
write_spef $out/eco_route.spef
foreach corner $corners {
    read_spef -corner $corner $out/eco_route.spef
}
file delete $out/eco_route.spef
set ::clock_tree_built 1
read_constraints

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
set changes {}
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
        lappend changes [list eco_hold_cell $name $chosen eco_hold_$index]
    }
    puts [format "  %-70s hold %7.1f ps, setup %7.1f ps: %d x %s" $name $hold_ps $setup_ps $count $chosen]
}
puts "endpoints left without delay cells: $left"

# CLOCK SLEW
# A clock net whose register or macro clock pins still see more than the target at the typical corner
# after eco.tcl's faster flavours (sign-off's limit is 60 ps) gets its driver one drive size up, in the
# same flavour. The new size has another footprint, so the cell is legalized again and its nets are
# routed again with the delay cells'. The routed top's ECO left 95.4 ps on clock-gate copies that drive
# their registers over long wires (top_route_1).
set clock_slew_target_ps [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 56}]
set next_size {
    ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
    BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
}
if {[lsearch -exact $corners typical] >= 0} {
    set typical_scenes [list [sta::find_scene typical]]
    set worst_by_net [dict create]
    foreach pin [all_registers -clock_pins] {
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
            dict set worst_by_net $name [list $net $slew]
        }
    }
    set resizes 0
    dict for {name entry} $worst_by_net {
        lassign $entry net slew
        if {$slew <= $clock_slew_target_ps} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_(R|L|SL))$} $master -> size suffix]} {
            puts [format "  clock net %s: %.1f ps, driver %s not resized" $name $slew $master]
            continue
        }
        if {![dict exists $next_size $size]} {
            puts [format "  clock net %s: %.1f ps, driver %s has no larger size here" $name $slew $master]
            continue
        }
        set bigger [dict get $next_size $size]$suffix
        lappend changes [list eco_resize [$inst getName] $master $bigger]
        incr resizes
        puts [format "  clock net %s: %.1f ps at the typical corner, %s %s to %s" $name $slew [$inst getName] $master $bigger]
    }
    puts "clock drivers one size up: $resizes"
} else {
    puts "no typical corner loaded: clock slew not read"
}

set file [open $out/eco_route_changes.tcl w]
puts $file "# Written by flow/scripts/eco_route.tcl: delay cells for eco_route_apply.tcl"
foreach change $changes {
    puts $file $change
}
close $file
puts "ECO delay cells: [llength $changes], in $out/eco_route_changes.tcl"
