# OUTPUT REGISTER BANK AT THE VECTOR-OUT EDGE
# The egress output register drives vec_out through one inverter and the port buffer, takes its clock
# through clock gates whose enable comes from vec_out_ready, and loads through a multiplexer from the
# context store, the merge and its own queue. Left to the placer, each 64-bit word of it sat under the
# register file that holds that word, 60 to 290 um west of its ports: at top_rebuild_3's global route
# the clock-to-output paths read -72.4 ps (out_data[69] at x 178.6 um, its port at 449.6 um, 449 ps of
# wire and repeaters) and the gate enables behind vec_out_ready, spread over the same 230 um, -51.2 ps,
# in placement parasitics with the built tree, while its input side had 34 to 74 ps to spare in five of
# the nine words.
#
# So the registers that drive vec_out are placed first, as a bank of columns along the core's east edge,
# in the order of their bits from south to north, and held (FIRM) through the timing-driven global
# placement; the buffers and inverters between each register and its port start at the register, so the
# pins, placed afterwards, face their registers. They are let go (PLACED) before the
# database is written, so that repair may size them and legalization move them.
set bank_columns 2
set bank_pitch_sites 50

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The register behind each port, and the buffers and inverters between (at most three), register first.
proc port_register {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "port_registers: no port $port_name"
    }
    set net [$bterm getNet]
    set chain {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "port_registers: $port_name has no driving cell"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return [concat [list $inst] $chain]
        }
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            error "port_registers: $port_name is driven by [$inst getName] ([$master getName]), not through buffers from a register"
        }
        lappend chain $inst
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    error "port_registers: no register within four cells of $port_name"
}

# Bits in order: data, container valids, status, valid.
set ports {}
for {set bit 0} {$bit < 512} {incr bit} { lappend ports "vec_out_data\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend ports "vec_out_cvalid\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend ports "vec_out_status\[$bit\]" }
lappend ports vec_out_valid

set bank {}
set chains [dict create]
foreach port $ports {
    set cells [port_register $port]
    set inst [lindex $cells 0]
    if {[lsearch -exact $bank $inst] >= 0} {
        error "port_registers: [$inst getName] drives more than one vec_out port"
    }
    lappend bank $inst
    dict set chains $inst [lrange $cells 1 end]
}

# ROWS
# The bank is centred on the egress queue's cells as the first placement left them, in whole rows of
# the band, east of the edge tap cells' column.
set queue_ys {}
foreach inst [$block getInsts] {
    if {[string match u_egress/u_queue/* [$inst getName]]} {
        lappend queue_ys [lindex [$inst getLocation] 1]
    }
}
set queue_ys [lsort -integer $queue_ys]
set centre_y [lindex $queue_ys [expr {[llength $queue_ys] / 2}]]
set band_low [[[$block findInst u_pe0] getBBox] yMax]
set rows_needed [expr {int(ceil([llength $bank] / double($bank_columns)))}]

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        lappend fixed_boxes [$inst getBBox]
    }
}
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= [$core yMax] && [$box xMax] == [$core xMax]} {
        lappend band_rows [list [$box yMin] $row]
    }
}
set band_rows [lsort -integer -index 0 $band_rows]
set nearest 0
set best_distance ""
for {set i 0} {$i < [llength $band_rows]} {incr i} {
    set distance [expr {abs([lindex $band_rows $i 0] - $centre_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set nearest $i
    }
}
set first [expr {max(0, $nearest - $rows_needed / 2)}]
set first [expr {min($first, [llength $band_rows] - $rows_needed)}]
if {$first < 0} {
    error "port_registers: the band has [llength $band_rows] rows, the bank needs $rows_needed"
}

# COLUMNS
# From the east: the last site west of the edge tap cells, then every bank_pitch_sites sites. A slot
# that meets a fixed cell is passed over.
set site_width [[[lindex $band_rows 0 1] getSite] getWidth]
proc row_east {row} {
    global fixed_boxes
    set box [$row getBBox]
    set east_x [$box xMax]
    foreach fixed $fixed_boxes {
        if {[$fixed xMax] == [$box xMax] && [$fixed yMin] < [$box yMax] && [$fixed yMax] > [$box yMin]} {
            set east_x [expr {min($east_x, [$fixed xMin])}]
        }
    }
    return $east_x
}
proc overlaps_fixed {x0 y0 x1 y1} {
    global fixed_boxes
    foreach box $fixed_boxes {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

set placed 0
set slot 0
set held {}
for {set r $first} {$r < [llength $band_rows] && $placed < [llength $bank]} {incr r} {
    set row [lindex $band_rows $r 1]
    set y [[$row getBBox] yMin]
    set east_x [row_east $row]
    for {set c 0} {$c < $bank_columns && $placed < [llength $bank]} {incr c} {
        set inst [lindex $bank $placed]
        set width [[$inst getMaster] getWidth]
        set x [expr {$east_x - ($c + 1) * $bank_pitch_sites * $site_width}]
        if {[overlaps_fixed $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]} {
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        # The cells between the register and its port start beside it, so that the pins face the bank.
        foreach cell [dict get $chains $inst] {
            $cell setLocation $x $y
        }
        incr placed
    }
}
if {$placed != [llength $bank]} {
    error "port_registers: $placed of [llength $bank] registers placed"
}
puts [format "port registers: %d held in %d columns from x %.3f um, rows %.3f to %.3f um" \
    $placed $bank_columns [expr {double($east_x - $bank_columns * $bank_pitch_sites * $site_width) / $dbu}] \
    [expr {double([lindex $band_rows $first 0]) / $dbu}] [expr {double([[[lindex $held end] getBBox] yMax]) / $dbu}]]

proc release_port_registers {} {
    global held
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "port registers: [llength $held] let go"
    # The ring's placement group and region (blockages.tcl) serve only the global placement.
    set block [ord::get_db_block]
    set group [$block findGroup u_ring_group]
    set region [$block findRegion u_ring_region]
    if {$group eq "NULL" || $region eq "NULL"} {
        error "port_registers: the ring's placement group or region is missing"
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    puts "u_ring region removed"
}
