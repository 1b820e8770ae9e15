# Every RVT and LVT cell swapped to its SLVT twin, in memory only.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin] && [set master [$db findMaster $twin]] ne "NULL"} {
        $inst swapMaster $master
    }
}
