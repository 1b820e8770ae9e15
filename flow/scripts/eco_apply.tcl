# Makes the changes that eco.tcl decided (eco_changes.tcl) on the routed database, as it was read, and
# writes the ECO's database. Each change names the cell as the changes before it left it.
set out $::env(OUT)
# ECO_FROM and ECO_TO name the start and result databases: routed and eco in the flow, the A0 final
# database and the B0 final database for the B0 ECO, which also writes its DEF and netlist.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
read_db $out/$eco_from.odb
set block [ord::get_db_block]

proc find_cell {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "ECO change names $name, which the start database does not hold"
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
write_db $out/$eco_to.odb
if {$eco_to eq "final"} {
    write_def $out/final.def
    write_verilog $out/final.v
}
