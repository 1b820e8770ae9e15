source flow/scripts/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "gplace"}]
read_stage $stage

set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# CONSTRAINTS
# A get_* that matches nothing is only a warning in OpenSTA, so every STA warning while reading fails here.
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]
result [expr {$sdc_warnings == 0}] "constraints/$level/func.sdc read with $sdc_warnings STA warnings"

# ENDPOINTS
# Unconstrained endpoints, unclocked registers, missing port delays, loops and clock clashes
result [check_setup -verbose] "check_setup finds nothing"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] > 0}] "[llength $macros] macros"
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result [expr {[$macro isFixed] && $inside}] "$name is fixed inside the core"
    result [expr {[$macro getOrient] in {R0 MX MY R180}}] "$name has a legal orientation ([$macro getOrient])"
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && [$box yMin] % $grid == 0}]
    result $on_grid "$name sits on the site and manufacturing grid"
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set obox [$other getBBox]
        set overlap [expr {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]}]
        result [expr {!$overlap}] "$name and [$other getName] do not overlap"
    }
}

# SUPPLIES
# Cells are not legal yet, so the grid is checked with the macros alone and each cell by its pins.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set floating {}
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr checked
        set expected [expr {$type eq "POWER" ? $vdd : $vss}]
        if {[$iterm getNet] ne $expected} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {$checked > 0 && [llength $floating] == 0}] "$checked supply pins on VDD and VSS ([llength $floating] not[expr {[llength $floating] ? ": [lrange $floating 0 4]" : ""}])"
foreach net {VDD VSS} {
    utl::teeStringBegin
    set code [catch {check_power_grid -net $net -floorplanning}]
    set grid_log [utl::teeStringEnd]
    result [expr {!$code && [string match "*All shapes on net $net are connected*" $grid_log]}] "check_power_grid -net $net"
}

puts "check_gplace $level ($stage): $failures failed"
if {$failures} {
    exit 1
}
