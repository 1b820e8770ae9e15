source flow/scripts/load.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# CELLS BY UNIT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} {
        set unit "(top)"
    }
    if {[$master isBlock]} {
        set unit "(macros)"
    }
    dict incr counts $unit
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
        dict set flops $unit 0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    if {[string match DFF* [$master getName]]} {
        dict incr flops $unit
    }
}
file mkdir $out/reports
set report [open $out/reports/synth_units.rpt w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-24s %8d %8d %12.1f" $unit [dict get $counts $unit] [dict get $flops $unit] [dict get $areas $unit]]
    incr total_cells [dict get $counts $unit]
    incr total_flops [dict get $flops $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-24s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
close $report
puts [exec cat $out/reports/synth_units.rpt]

write_db $out/synth.odb
