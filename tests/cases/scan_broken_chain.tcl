# Chain 2 is cut 600 flops before scan_out[2]: that flop's SI goes to a net with no driver.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[2]}] getNet]
set flops 0
while {$flops < 600} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
        }
    }
    if {[string match SDF* [[$cell getMaster] getName]]} {
        incr flops
        set shift_in [$cell findITerm SI]
    } else {
        set shift_in [$cell findITerm A]
    }
    set net [$shift_in getNet]
}
$shift_in disconnect
$shift_in connect [odb::dbNet_create $block scan_cut]
puts "scan case: SI of [$cell getName] cut from [$net getName]"
