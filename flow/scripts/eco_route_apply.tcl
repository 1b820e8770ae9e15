# HOLD ECO WITH A ROUTING ROUND: THE CHANGES
# Makes the changes of eco_route.tcl on the routed database after the flavour swaps (eco.odb), as it
# was read. Each delay cell goes in front of its endpoint's pin, beside it, and each split buffer at the
# point that the decision gives, in the order that the decision wrote them; every other cell is
# locked while the new ones are legalized. The nets whose pins changed lose their wires, the global
# router routes them again incrementally, and the detailed router routes what has no wires, leaving
# every other net as it was. With no change, the database is written as it was read.
source flow/scripts/corners.tcl
# The second round (ECO_ROUTE_ROUND=2) starts from the first one's result and reads its route report.
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
if {$round ni {1 2}} {
    error "ECO_ROUTE_ROUND is $round, where the routing round has rounds 1 and 2"
}
set round_stage [expr {$round == 1 ? "eco_route" : "eco_route2"}]
set route_report [expr {$round == 1 ? "routed_drc.rpt" : "eco_route_drc.rpt"}]
read_stage [expr {$round == 1 ? "eco" : "eco_route"}]
set_layers
set block [ord::get_db_block]

set changes {}
set source [open $out/${round_stage}_changes.tcl]
foreach line [split [read $source] \n] {
    if {[string match eco_hold_cell* $line] || [string match eco_resize* $line] || [string match eco_clock_delay* $line] ||
        [string match eco_split* $line] || [string match eco_clock_clone* $line]} {
        lappend changes $line
    }
}
close $source

# Nets that the detailed route's last report names in a violation (routed_drc.rpt) lose their wires and
# are routed again with the others: the top's first route ended on one short between a top net's M6
# wire end and a partition's obstruction, after 60 rounds on stubborn tiles.
set marked_nets {}
if {[file exists $out/reports/$route_report]} {
    set report [open $out/reports/$route_report]
    foreach line [split [read $report] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach word [regexp -all -inline {net:\S+} $line] {
            set name [string range $word 4 end]
            if {[lsearch -exact $marked_nets $name] < 0} {
                lappend marked_nets $name
            }
        }
    }
    close $report
} else {
    error "no detailed route report $out/reports/$route_report to read"
}
puts "nets named in the route's violations: [llength $marked_nets] $marked_nets"

if {[llength $changes] == 0 && [llength $marked_nets] == 0} {
    puts "no ECO delay cell and no net in a violation: the database is written unchanged"
    write_db $out/$round_stage.odb
    exit 0
}

global_route -start_incremental

set new_cells {}
proc eco_hold_cell {pin_name cell name} {
    global block new_cells
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        error "ECO delay cell for $pin_name, which the database does not hold"
    }
    set iterm [sta::sta_to_db_pin $pin]
    # At the pin itself: the corner of the pin's instance put the cells in front of a partition's pins
    # at the partition's south-west corner, at the die's west edge up to 150 um from their pins, where
    # they broke the slew and capacitance limits (top_rebuild_2).
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "ECO delay cell for $pin_name, whose pin has no shape to place it by"
    }
    set dbu [$block getDbUnitsPerMicron]
    # insert_buffer appends a number to the names that it is given, and returns the new cell.
    set created [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set inst [sta::sta_to_db_inst $created]
    if {$inst eq "NULL" || $inst eq ""} {
        error "insert_buffer made no cell for $pin_name"
    }
    lappend new_cells $inst
    puts "[$inst getName] ($cell) in front of $pin_name"
}
# A buffer in front of the clock pins of port registers that the tree clocks early (eco_route.tcl,
# PORT SKEW), at the middle of its registers
proc eco_clock_delay {pin_names cell name x y} {
    global new_cells
    set pins [get_pins $pin_names]
    if {[llength $pins] != [llength $pin_names]} {
        error "ECO clock delay for $pin_names, of which the database holds [llength $pins]"
    }
    set created [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net -location [list $x $y]]
    set inst [sta::sta_to_db_inst $created]
    if {$inst eq "NULL" || $inst eq ""} {
        error "insert_buffer made no cell for $name"
    }
    # The new net is part of the clock tree.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$iterm isOutputSignal]} {
            $net setSigType CLOCK
        }
    }
    lappend new_cells $inst
    puts "[$inst getName] ($cell) in front of [llength $pin_names] clock pins"
}
# A buffer in front of a group of a net's loads, where the routed net is over the slew target
# (eco_route.tcl, SLEW ON THE ROUTED EXTRACTION), at the first point that the decision gives; each
# further point (a long path's chain, from the loads back towards the driver) gets a BUFx12f in front
# of the buffer made before it.
proc eco_split {pin_names cell name args} {
    global new_cells
    if {[llength $args] < 2 || [llength $args] % 2} {
        error "ECO split $name with points $args, not x y pairs"
    }
    set pins [get_pins $pin_names]
    if {[llength $pins] != [llength $pin_names]} {
        error "ECO split for $pin_names, of which the database holds [llength $pins]"
    }
    set index 0
    foreach {x y} $args {
        set part [expr {$index == 0 ? $name : "${name}_chain$index"}]
        set created [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $part -net_name ${part}_net -location [list $x $y]]
        set inst [sta::sta_to_db_inst $created]
        if {$inst eq "NULL" || $inst eq ""} {
            error "insert_buffer made no cell for $part"
        }
        lappend new_cells $inst
        puts "[$inst getName] ($cell) at $x $y in front of [llength $pins] loads"
        # The next buffer goes in front of this one's input.
        set pins [get_pins -of_objects $created -filter "direction == input"]
        if {[llength $pins] != 1} {
            error "split buffer [$inst getName] has [llength $pins] inputs"
        }
        set cell BUFx12f_ASAP7_75t_L
        incr index
    }
}
# A clone of a clock driver for part of its sinks (eco_route.tcl, CLOCK SLEW): a buffer in front of
# those sinks, whose input then moves to the driver's own input net. The driver's net loses those
# sinks, so its wires go too.
set rerouted_nets {}
proc eco_clock_clone {driver_name pin_names cell name x y} {
    global block new_cells rerouted_nets
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL" || $driver eq ""} {
        error "ECO clock clone of $driver_name, which the database does not hold"
    }
    set pins [get_pins $pin_names]
    if {[llength $pins] != [llength $pin_names]} {
        error "ECO clock clone for $pin_names, of which the database holds [llength $pins]"
    }
    set source ""
    set driven ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set source [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set driven [$iterm getNet]
        }
    }
    if {$source eq "" || $source eq "NULL" || $driven eq "" || $driven eq "NULL"} {
        error "ECO clock clone of $driver_name, which has no input or output net"
    }
    set created [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net -location [list $x $y]]
    set inst [sta::sta_to_db_inst $created]
    if {$inst eq "NULL" || $inst eq ""} {
        error "insert_buffer made no cell for $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
            [$iterm getNet] setSigType CLOCK
            set rule [$driven getNonDefaultRule]
            if {$rule ne "NULL" && $rule ne ""} {
                [$iterm getNet] setNonDefaultRule $rule
            }
        }
    }
    lappend new_cells $inst
    lappend rerouted_nets $driven
    puts "[$inst getName] ($cell), a clone of $driver_name, at $x $y for [llength $pin_names] clock pins"
}
# A clock driver one size up (eco_route.tcl, CLOCK SLEW): its footprint changes, so it is legalized
# and routed again like a new cell.
proc eco_resize {name from to} {
    global block new_cells
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "ECO resize of $name, which the database does not hold"
    }
    if {[[$inst getMaster] getName] ne $from} {
        error "ECO resize expects $name as $from, not [[$inst getMaster] getName]"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    lappend new_cells $inst
    puts "$name: $from to $to"
}
foreach change $changes {
    eval $change
}

# LEGALIZATION
# The new and resized cells keep two sites free on each side, so that they change no neighbour's pin
# access: the top's first round stopped with DRT-1231 on a register's SE pin, with no free site and
# again with one, on a register with a gap of six free sites beside it.
set new_names {}
foreach inst $new_cells {
    lappend new_names [$inst getName]
}
if {[llength $new_names] > 0} {
    set_placement_padding -instances [get_cells $new_names] -left 2 -right 2
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
    set box [$inst getBBox]
    puts [format "placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
global_connect

# WIRES
set touched [dict create]
foreach name $marked_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "the route's report names net $name, which the database does not hold"
    }
    dict set touched [$net getName] $net
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net $rerouted_nets {
    dict set touched [$net getName] $net
}
# The detailed router can find no access point on a pin beside a new cell, on a net that was not
# touched (DRT-1231): the nets of every cell that a new cell's box, widened by two placement sites
# each side, meets lose their wires too and are routed again; clock nets keep theirs.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# The standard cells by row (the bottom of their box), once
set by_row [dict create]
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    dict lappend by_row [[$other getBBox] yMin] $other
}
set neighbours 0
foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 2 * $site_width}]
    set x1 [expr {[$box xMax] + 2 * $site_width}]
    if {![dict exists $by_row [$box yMin]]} continue
    foreach other [dict get $by_row [$box yMin]] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
        incr neighbours
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            # A clock net keeps its wires, so that no register's clock moves.
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set touched [$net getName] $net
        }
    }
}
puts "cells beside the new ones: $neighbours"
# Pins that an earlier attempt of this stage found without an access point (DRT-1231, gathered by the
# make rule into eco_route_access.txt): their nets lose their wires too.
if {[file exists $out/${round_stage}_access.txt]} {
    set access [open $out/${round_stage}_access.txt]
    foreach pin_name [split [string trim [read $access]] \n] {
        if {$pin_name eq ""} continue
        set slash [string last / $pin_name]
        set pin_inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set iterm NULL
        if {$pin_inst ne "NULL" && $pin_inst ne ""} {
            set iterm [$pin_inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        }
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "${round_stage}_access.txt names pin $pin_name, which the database does not hold"
        }
        # Every net of the register and of the cells around it (within 2 um, in its row and the rows
        # above and below), clock nets too, is routed again.
        set box [$pin_inst getBBox]
        set around 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - 2000 || [$other_box xMin] > [$box xMax] + 2000} continue
            if {[$other_box yMax] < [$box yMin] - 300 || [$other_box yMin] > [$box yMax] + 300} continue
            if {[[$other getMaster] isBlock]} continue
            incr around
            foreach other_iterm [$other getITerms] {
                set net [$other_iterm getNet]
                if {$net eq "NULL" || $net eq ""} continue
                if {[$net getSigType] in {POWER GROUND}} continue
                dict set touched [$net getName] $net
            }
        }
        # The register's own nets, wherever its neighbours' box ends
        foreach own_iterm [$pin_inst getITerms] {
            set net [$own_iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
        puts "pin $pin_name without an access point before: the nets of $around cells around it, clock nets too, routed again"
    }
    close $access
}
# The last resort (ECO_ROUTE_ALL=1, the make rule's third attempt): every signal net loses its wires and
# is routed again along its guides, as in the first detailed route. The clock nets keep theirs, but for
# those that a change touched, so that no register's clock arrival moves after the decision read hold:
# top_rebuild_6's third attempt rerouted the clock nets too, and sign-off then read hold at -10.4 ps at
# FF on 57 scan endpoints of one save buffer, where the decision had read every endpoint at FF at -1.8
# ps or better and given a delay cell to each under its 6 ps margin. ECO_ROUTE_ALL=2 (the rule's fourth
# attempt, should the third stop with DRT-1231 on a pin beside a kept clock wire) reroutes those too.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    set kept_clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {$::env(ECO_ROUTE_ALL) != 2 && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
            incr kept_clocks
            continue
        }
        dict set touched [$net getName] $net
    }
    puts "every signal net routed again (ECO_ROUTE_ALL); $kept_clocks clock nets keep their wires"
}
# The wires of every net gathered above go, those of the pins without an access point too (before
# 2026-12-22 this came ahead of that list, so that its nets kept their wires in every later attempt).
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# NON-DEFAULT RULES ON KEPT WIRES
# Read back from the database, the clock tree's non-default rules (CTS_NDR_*, double spacing) make the
# detailed router see the kept wires of nearly every such net as spacing violations, against the supply
# rails and their neighbours, although the first detailed route ended on them with none: on the routed
# partition, 171 of its 195 such nets stood in the 525 markers of a round that had rerouted 6 nets, and
# the router's repair of those markers then stopped with DRT-1231 on pins far from any change. The nets
# that keep their wires lose their rule for this route, and get it back before the database is written;
# the nets routed again keep theirs. Sign-off holds such nets to the LEF's spacing.
set kept_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $rule eq ""} continue
    if {[dict exists $touched [$net getName]]} continue
    lappend kept_rules $net $rule
    $net setNonDefaultRule NULL
}
puts "non-default rules taken off kept wires for this route: [expr {[llength $kept_rules] / 2}]"

# DETAILED ROUTE
detailed_route \
    -output_drc $out/reports/${round_stage}_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted after the ECO's route"
}
foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}
write_db $out/$round_stage.odb
