source flow/scripts/load.tcl
read_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_constraints
set_layers
estimate_parasitics -placement

set report $::env(REPORT)
file mkdir [file dirname $report]
set summary [open $report w]
puts $summary "pkt_clk period $::env(PKT_PERIOD_PS) ps, func mode, slow corner, placement parasitics, ideal clocks"
close $summary

# SUMMARY
# Some of these report through the logger and ignore redirection, so the log is copied into the report.
utl::teeFileAppendBegin $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# WORST PATHS
# Depth counts the cells after the launching register, repeaters included.
set summary [open $report a]
puts $summary [format "\n%9s %6s %6s  %-48s %s" slack_ps depth bufs startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set launch [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    set depth 0
    set repeaters 0
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq $launch} continue
        incr depth
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            incr repeaters
        }
    }
    puts $summary [format "%9.1f %6d %6d  %-48s %s" [expr {[$path_end slack] * 1e12}] $depth $repeaters [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

# FAILING PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report.paths
puts [exec cat $report]
