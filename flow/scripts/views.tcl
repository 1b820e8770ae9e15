source flow/scripts/corners.tcl
if {[llength $corners] != 1} {
    error "a view is written with exactly one corner loaded, not $corners"
}
set corner [lindex $corners 0]
read_stage final

# A failing case may replace a step here (VIEWS_CASE).
if {[info exists ::env(VIEWS_CASE)] && $::env(VIEWS_CASE) ne ""} {
    source $::env(VIEWS_CASE)
}

# PARASITICS
# OpenROAD's extraction alone leaves the timer without wires: until its SPEF is read back, every net
# counts its pins' capacitance only, and the views written before 2026-12-22 had the partition's clock
# tree about 110 ps faster at the slow corner than its own SPEF gives (a BUFx12 of the register tree
# drove 4.5 fF instead of 8.8 fF).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${level}_$corner.spef
read_spef -corner $corner $out/${level}_$corner.spef

# A driver with loads and no wire in the SPEF ends the session, as a view timed without it would be
# fast. Drivers without loads (dummy clock loads, unused outputs) have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
}
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} {
            incr loads
        }
    }
    $pins finish
    if {$loads} {
        lappend bare $name
    }
}
puts "parasitics: $unannotated unannotated drivers, [llength $bare] of them with loads"
if {[llength $bare]} {
    error "[llength $bare] drivers with loads have no parasitics, the first [lindex $bare 0]"
}

# CONSTRAINTS
# The SDC comes without the input driver and the output load (SDC_VIEW), which write_timing_model would
# count into every arc.
set ::clock_tree_built 1
read_constraints
foreach port [all_outputs] {
    foreach min_max {min max} {
        set load [expr {[sta::port_ext_pin_cap $port $min_max] + [sta::port_ext_wire_cap $port $min_max]}]
        if {$load != 0} {
            error "output [get_full_name $port] carries a $min_max load of $load from the SDC, which the view would count into its arcs"
        }
    }
}

# The registers' mean clock arrival from the clock pin in ps, which the top's clock tree is balanced against
file mkdir $out/reports
set arrival_report [open $out/reports/views_clock_$corner.rpt w]
puts $arrival_report [format "%s %.1f" $corner [mean_clock_arrival pkt_clk]]
close $arrival_report

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# INPUT SLEW LIMIT
# write_timing_model gives each input a scalar setup and hold constraint and no slew limit, so the top
# could drive a partition input with any slew: flat timing of top_rebuild_2 found 1,127 ps at u_pe3's
# in_data[196] behind an INVx4, where the view had no limit for the top's repair or sign-off to see.
# Each input pin gets the cell libraries' limit (default_max_transition, 320 ps at every corner), with
# which the partition's own cells were built and timed. A bus takes it on each of its bits; the supply
# pins take none.
set input_slew_limit 320
set file [open $out/${level}_$corner.lib]
set lines [split [read $file] \n]
close $file
set rewritten {}
set limited 0
set group ""
set input_names [dict create]
foreach port [all_inputs] {
    dict set input_names [get_full_name $port] 1
}
foreach line $lines {
    lappend rewritten $line
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group name]} continue
    if {$group eq "pin" && [dict exists $input_names $name] && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
        lappend rewritten "${indent}max_transition : $input_slew_limit;"
        incr limited
    }
}
set inputs [llength [all_inputs]]
if {$limited != $inputs} {
    error "$limited input pins of the view got a slew limit, where the design has $inputs inputs"
}
set file [open $out/${level}_$corner.lib w]
puts -nonewline $file [join $rewritten \n]
close $file
puts "slew limit of $input_slew_limit ps on $limited input pins"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    write_sdc $out/$level.sdc
}

# SUPPLY PINS IN PIECES
# The top's IR analysis puts the whole current of a macro pin's shape at that shape's centre. With each
# supply strap one shape, a partition's 31 mW went in at the middle of its 16 straps, through the two
# via stacks nearest the middle, and the partitions read 2.66% of drop in an IR probe of the placed top
# against 1.84% for the worst of the top's own cells. Written in pieces of the top's M7 strap pitch
# (12.288 um, from the pins' west end), the same straps spread the current along their length, as the
# partition's cells draw it, and the partitions' drop fell below that of the top's own cells. The pieces
# abut, so the pins' shapes cover what they did; the top's straps cross each piece at least 1.7 um
# from its ends (doc/integration.rst).
if {$corner eq "slow" && $level eq "parse_engine"} {
    set piece 12.288
    set file [open $out/$level.lef]
    set lines [split [read $file] \n]
    close $file
    set rewritten {}
    set supply 0
    set pieces 0
    foreach line $lines {
        if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
            set supply 1
        } elseif {$supply && [regexp {^\s*END (VDD|VSS)\s*$} $line]} {
            set supply 0
        }
        if {$supply && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
            if {$x1 - $x0 < $y1 - $y0} {
                error "supply pin shape $x0 $y0 $x1 $y1 is not a horizontal strap"
            }
            for {set start $x0} {$start < $x1 - 1e-6} {set start [expr {$start + $piece}]} {
                set end [expr {min($x1, $start + $piece)}]
                lappend rewritten [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y0 $end $y1]
                incr pieces
            }
            continue
        }
        lappend rewritten $line
    }
    set file [open $out/$level.lef w]
    puts -nonewline $file [join $rewritten \n]
    close $file
    puts "supply pins written in $pieces pieces of $piece um"
}
