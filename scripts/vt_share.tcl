# SLVT share of a level's standard cells, against the specification's cap.
# Environment: DB (database), LEVEL, MAX_PCT (default 32), CASE (optional
# Tcl file sourced after the database is read, for the failing test case).

set max_pct 32.0
if {[info exists ::env(MAX_PCT)]} {
    set max_pct $::env(MAX_PCT)
}

read_db $::env(DB)
set block [ord::get_db_block]

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# COUNT
# Taps, fill and decap cells carry no logic and are left out.
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        incr other
    }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$total == 0} {
    puts "VT SHARE FAIL: $::env(LEVEL): no standard cells found"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, other %d" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $other]

if {$other > 0} {
    puts "VT SHARE FAIL: $::env(LEVEL): $other cells of no known flavor"
    exit 1
}
if {$share > $max_pct} {
    puts [format "VT SHARE FAIL: %s: SLVT %.1f%% of cells, above %.1f%%" $::env(LEVEL) $share $max_pct]
    exit 1
}
puts [format "VT SHARE PASS: %s: SLVT %.1f%% of cells, at most %.1f%%" $::env(LEVEL) $share $max_pct]
