source flow/scripts/load.tcl
read_stage synth
read_constraints

# SCAN FLOP SWAP
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
# SDFH has only QN like DFFHQN, so the swap keeps the logic, and the chains invert at every stage.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        if {[string match DFF* $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm SE] connect $scan_enable
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${inst_name}_qn]
    }
    [$scan_inst findITerm QN] connect $output

    # Until the chains are stitched after placement, each flop shifts into itself.
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

puts "scan swap: $swapped flops replaced"
if {[llength $kept]} {
    puts "scan swap: [llength $kept] flops without a scan twin:"
    foreach entry $kept {
        puts "  $entry"
    }
    error "every register must be a scan flop"
}

write_db $out/scan.odb
