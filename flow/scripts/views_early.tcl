# EARLY TIMING VIEWS OF A PARTITION
# write_timing_model gives each output one clock-to-output arc: the latest arrival (the max path, at
# nominal delay, since it leaves the session's derates out). A top that reads that view times hold on
# the partition's outputs from the late arc, early-derated, while the early path is shorter: the
# partition's clock tree under minimum slews and the other clock edge of the register. In a probe on
# the A0 partition at the slow corner, out_data[54] reached its port at 550.1 ps (rise) on the max
# path and 507.7 ps (fall) on the min path, and flat timing of the top read hold on such outputs
# 50 ps worse than the top on its views (top_eco_2: -61.2 ps against -6.3 ps).
#
# This session writes an early view beside each late one (PARTITION_CORNER_early.lib): the same
# Liberty, with each output's clock-to-output tables moved down by the difference between the max and
# the min arrival at the port, for a rising and a falling output apart, both at nominal delay as the
# late view is. The top's ECO reads it for minimum delays only (read_liberty -min). Sign-off reads one
# Liberty for each corner and macro, the late one, so its hold figure on these outputs stays the
# optimistic one, and flat timing across the hierarchy is the check that stands in for it.
#
# One corner a session, after views.tcl, whose SPEF it reads back.
source flow/scripts/corners.tcl
if {[llength $corners] != 1} {
    error "an early view is written with exactly one corner loaded, not $corners"
}
set corner [lindex $corners 0]
read_stage final
read_spef -corner $corner $out/${level}_$corner.spef
set ::clock_tree_built 1
read_constraints
# The late view is at nominal delay: so is the difference.
unset_timing_derate
# Arrivals are found again by a search, which a worst slack asks for.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The difference for each output port and output transition, in ps, over the paths that the clock
# launches from a register. Paths from an input port (the scan enable's through the scan-out
# multiplexer) have arcs of their own in the view, which this leaves as they are.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
proc clock_arrival {vertex rf side} {
    global clock_sources
    set found ""
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[get_full_name [lindex [$path pins] end]] ni $clock_sources} continue
        set arrival [$path arrival]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    $paths finish
    return $found
}
set shift [dict create]
set largest 0.0
set largest_pin ""
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
        set late [clock_arrival $vertex $rf max]
        set early [clock_arrival $vertex $rf min]
        if {$late eq "" || $early eq ""} {
            continue
        }
        set difference [expr {($late - $early) * 1e12}]
        if {$difference < -0.05} {
            error "$name ($rf): the min arrival lies [format %.1f [expr {-$difference}]] ps after the max"
        }
        set difference [expr {max(0.0, $difference)}]
        dict set shift $name $rf $difference
        if {$difference > $largest} {
            set largest $difference
            set largest_pin "$name ($rf)"
        }
    }
}

# REWRITE THE LATE VIEW
set source [open $out/${level}_$corner.lib]
set lines [split [read $source] \n]
close $source
set rewritten {}
set pin ""
set timing_type ""
set table ""
set moved 0
set tables 0
foreach line $lines {
    if {[regexp {^\s*library\s*\(\s*(\S+)\s*\)} $line -> library]} {
        set line [string map [list $library ${library}_early] $line]
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set timing_type ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set timing_type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
        if {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}} {
            incr tables
        }
    } elseif {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        if {![dict exists $shift $pin $rf]} {
            error "the late view has a clock-to-output arc at $pin ($rf), which the session does not time"
        }
        set difference [dict get $shift $pin $rf]
        set early {}
        foreach value [split $values ,] {
            lappend early [format %.5f [expr {[string trim $value] - $difference}]]
        }
        set line "$head[join $early ,]$tail"
        incr moved
    }
    lappend rewritten $line
}
set target [open $out/${level}_${corner}_early.lib w]
puts -nonewline $target [join $rewritten \n]
close $target

file mkdir $out/reports
set summary [open $out/reports/views_early_$corner.rpt w]
puts $summary [format "%s: %d clock-to-output tables moved, the largest by %.1f ps at %s" $corner $moved $largest $largest_pin]
close $summary
puts [format "%s: %d clock-to-output tables moved, the largest by %.1f ps at %s" $corner $moved $largest $largest_pin]
if {$moved == 0 || $moved != $tables} {
    error "$moved of $tables clock-to-output tables moved"
}
