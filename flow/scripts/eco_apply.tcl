# Makes the changes that eco.tcl decided (eco_changes.tcl) on the routed database, as it was read, and
# writes the ECO's database. Each change names the cell as the changes before it left it.
set out $::env(OUT)
read_db $out/routed.odb
set block [ord::get_db_block]

proc find_cell {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "ECO change names $name, which the routed database does not hold"
    }
    return $inst
}
proc eco_rename {old new} {
    [find_cell $old] rename $new
    puts "renamed $old to $new"
}
proc eco_swap {name from to} {
    set inst [find_cell $name]
    if {[[$inst getMaster] getName] ne $from} {
        error "ECO change expects $name as $from, not [[$inst getMaster] getName]"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    puts "$name: $from to $to"
}
source $out/eco_changes.tcl
write_db $out/eco.odb
