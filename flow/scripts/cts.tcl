source flow/scripts/corners.tcl
read_stage placed
set_wire_parasitics
read_constraints
set_layers
set_flow_dont_use
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net until the register tree is built.
# The partitions' clock pins leave it too, and are fed ahead of the tree after it is built.
set sram_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "parse_engine"} {
        set pin [$inst findITerm pkt_clk]
        lappend partition_clock_pins $pin
        $pin disconnect
        continue
    }
    foreach pin [$inst getITerms] {
        if {[string match *clk [[$pin getMTerm] getName]]} {
            lappend sram_clock_pins $pin
            $pin disconnect
        }
    }
}

# CLOCK GATES
if {[file exists flow/$level/clock_gates.tcl]} {
    source flow/$level/clock_gates.tcl
}

# CLOCK TREE
# A level's hook may set cts_cluster_options.
if {![info exists cts_cluster_options]} {
    set cts_cluster_options {}
}
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable \
    {*}$cts_cluster_options \
    -balance_levels \
    -repair_clock_nets

# Leaf nets of the ungated tree, each with its driver's location
proc ungated_leaves {net} {
    set leaves {}
    set is_leaf 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set next [[[$load getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend leaves {*}[ungated_leaves $next]
            }
        } elseif {[string match SDF* [$master getName]]} {
            set is_leaf 1
        }
    }
    if {$is_leaf} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend leaves [list $net {*}[[$pin getInst] getLocation]]
            }
        }
    }
    return $leaves
}

# Each SRAM joins the leaf whose buffer is nearest its clock pin, so it is clocked with the registers.
set leaves [ungated_leaves [$block findNet pkt_clk]]
if {[file exists flow/$level/macro_clock.tcl]} {
    source flow/$level/macro_clock.tcl
    set sram_clock_pins {}
}
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $net
        }
    }
    $pin connect $nearest
    puts "[[$pin getInst] getName]/clk on [$nearest getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# CLOCK GATES
# A level whose gates left the tree (clock_gates.tcl) puts a copy of each at the leaves.
if {[file exists flow/$level/gate_clock.tcl]} {
    source flow/$level/gate_clock.tcl
}

# PARTITION CLOCK PINS
if {[llength $partition_clock_pins] > 0} {
    source flow/$level/partition_clock.tcl
}
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# With the tree built, the input and output delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A probe of the tree alone stops here (CTS_PROBE=1), with its database beside the stage's.
if {[info exists ::env(CTS_PROBE)] && $::env(CTS_PROBE)} {
    write_db $out/cts_probe.odb
    exit
}

# SETUP REPAIR
# Against the 1.000 ns clock. The test pins are held in their functional state here, because at
# this period their paths into the clock gates are not real, and shift runs at 10 ns.
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin 0 -repair_tns 100

# HOLD REPAIR
# With the test pins free, so that the scan paths are repaired too. The margin covers flat timing
# at the top, which reads hold inside the partition a few picoseconds worse than here.
# The HB delay cells give about three times the delay of BUFx2 for 40% more area, so they are
# freed for this step alone. With buffers only, repair ran out of its buffer allowance.
unset_case_analysis $test_pins
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -setup_margin 0
set_flow_dont_use

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $out/cts.odb
