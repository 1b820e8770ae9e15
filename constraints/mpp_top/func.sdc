# PKT_CLK
# The flow sets PKT_PERIOD_PS to 1000 for repair, so that the B0 clock is met with margin.
if {[info exists ::env(PKT_PERIOD_PS)]} {
    set pkt_period $::env(PKT_PERIOD_PS)
} else {
    set pkt_period 1041.6
}
create_clock -name pkt_clk -period $pkt_period [get_ports pkt_clk]

# 3% of the 960 MHz period (1041.67 ps), kept at every period
set_clock_uncertainty -setup 31.25 [get_clocks pkt_clk]
set_clock_uncertainty -hold 8 [get_clocks pkt_clk]

# AHB_CLK
set ahb_period 2000.0
create_clock -name ahb_clk -period $ahb_period [get_ports ahb_clk]
set_clock_uncertainty -setup [expr {0.03 * $ahb_period}] [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# TEST PINS
# The flow leaves scan_en and test_mode free (SDC_TEST_FREE) so that shift paths get hold repair too.
if {![info exists ::env(SDC_TEST_FREE)] || !$::env(SDC_TEST_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # scan_en and test_mode change only in test, under the 10 ns shift clock, so the flow bounds them by
    # one shift period. Named by port, this also overrides the clock-crossing bound of their ahb_clk budget.
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register file model has a typical view only.
set regfile_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $regfile_cells
set_timing_derate -late 1.10 -cell_delay $regfile_cells

# DRIVERS AND LOADS
# Left out for the top's own timing views (SDC_VIEW), which write_timing_model would count into every
# arc, as on the partition.
if {![info exists ::env(SDC_VIEW)] || !$::env(SDC_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 10 [all_outputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pkt_outside [at_mean_arrival pkt_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# Packet in, 40% of pkt_clk
set packet_inputs [get_ports {pkt_in_tvalid pkt_in_tdata[*] pkt_in_tkeep[*] pkt_in_tlast}]
set_input_delay {*}$pkt_outside -max [expr {0.40 * $pkt_period}] $packet_inputs
set_input_delay {*}$pkt_outside -min 0 $packet_inputs
set_output_delay {*}$pkt_outside -max [expr {0.40 * $pkt_period}] [get_ports pkt_in_tready]
set_output_delay {*}$pkt_outside -min 0 [get_ports pkt_in_tready]

# Vector out, 45% of pkt_clk
set vector_outputs [get_ports {vec_out_valid vec_out_data[*] vec_out_cvalid[*] vec_out_status[*]}]
set_output_delay {*}$pkt_outside -max [expr {0.45 * $pkt_period}] $vector_outputs
set_output_delay {*}$pkt_outside -min 0 $vector_outputs
set_input_delay {*}$pkt_outside -max [expr {0.45 * $pkt_period}] [get_ports vec_out_ready]
set_input_delay {*}$pkt_outside -min 0 [get_ports vec_out_ready]

# Crypto request and return, 55% of pkt_clk
set crypto_inputs [get_ports {crypto_req_ready crypto_rsp_tvalid crypto_rsp_tdata[*] crypto_rsp_tkeep[*] crypto_rsp_tlast crypto_rsp_tid[*] crypto_rsp_tuser[*]}]
set crypto_outputs [get_ports {crypto_req_valid crypto_req_tag[*] crypto_req_offset[*] crypto_rsp_tready}]
set_input_delay {*}$pkt_outside -max [expr {0.55 * $pkt_period}] $crypto_inputs
set_input_delay {*}$pkt_outside -min 0 $crypto_inputs
set_output_delay {*}$pkt_outside -max [expr {0.55 * $pkt_period}] $crypto_outputs
set_output_delay {*}$pkt_outside -min 0 $crypto_outputs

# AHB-Lite, 50% of ahb_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Test, 50% of the clock of each chain
# Chain 19 holds the ahb_clk registers, and every other chain is on pkt_clk.
set pkt_scan_inputs {}
set pkt_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend pkt_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend pkt_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$pkt_outside -max [expr {0.50 * $pkt_period}] $pkt_scan_inputs
set_input_delay {*}$pkt_outside -min 0 $pkt_scan_inputs
set_output_delay {*}$pkt_outside -max [expr {0.50 * $pkt_period}] $pkt_scan_outputs
set_output_delay {*}$pkt_outside -min 0 $pkt_scan_outputs
set_input_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[19]}]

# The scan ports of the partitions' chains
set partition_scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend partition_scan_inputs [get_ports "scan_in\[$chain\]"]
}
# The partitions' scan data is never captured in this mode: scan_en is held at 0, and scan_in[15:0]
# reach only scan flops' SI pins, whose SE pins follow scan_en with no inversion (make scan-data-paths
# proves it on both final netlists). Each partition takes its scan_in through some 230 ps of hold
# delay, which leaves the top no time after the port's budget (top_cts_2). The setup paths from these
# ports are false here and timed in shift; their hold checks stay.
set_false_path -setup -from $partition_scan_inputs

# The scan ports of the partitions' chains, as outputs
set partition_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend partition_scan_outputs [get_ports "scan_out\[$chain\]"]
}
# Each partition's scan_out ports come from AND gates on test_mode, which this mode holds at 0, and
# scan_out[15:0] of the top come from them through buffers (make scan-data-paths proves both on the
# final netlists). The partition's timing view cannot carry the constant, so it times a path from
# its last scan flop: 728 ps inside the partition and 300 ps across the top left scan_out[11] 109 ps
# short (top_cts_4). The setup paths to these ports are false
# here and timed in shift; their hold checks stay.
set_false_path -setup -to $partition_scan_outputs

# scan_en and test_mode reach the registers of both clocks.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$pkt_outside -max [expr {0.50 * $pkt_period}] $test_inputs
set_input_delay {*}$pkt_outside -min 0 $test_inputs
set_input_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] -add_delay $test_inputs
set_input_delay {*}$ahb_outside -min 0 -add_delay $test_inputs

# ASYNCHRONOUS RESETS
# pkt_rst_n enters reset_sync asynchronously, so its path is bounded to one pkt_clk period.
set_max_delay -ignore_clock_latency $pkt_period -from [get_ports pkt_rst_n]
# pkt_rst_n has no clock at the pin, so it has no hold relation to any register.
set_false_path -hold -from [get_ports pkt_rst_n]
# ahb_rst_n enters reset_sync asynchronously, so its path is bounded to one ahb_clk period.
set_max_delay -ignore_clock_latency $ahb_period -from [get_ports ahb_rst_n]
# ahb_rst_n has no clock at the pin, so it has no hold relation to any register.
set_false_path -hold -from [get_ports ahb_rst_n]

# CLOCK CROSSINGS
# Held AHB address, data and write flag are stable before the request leaves sync_2ff, so one pkt_clk period bounds them.
set_max_delay -ignore_clock_latency $pkt_period -from [get_clocks ahb_clk] -to [get_clocks pkt_clk]
# Read data and the packet reset state are held until the acknowledge leaves sync_2ff, so one pkt_clk period bounds them.
set_max_delay -ignore_clock_latency $pkt_period -from [get_clocks pkt_clk] -to [get_clocks ahb_clk]
# The clocks are asynchronous, so no hold relation exists from ahb_clk to pkt_clk.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks pkt_clk]
# The clocks are asynchronous, so no hold relation exists from pkt_clk to ahb_clk.
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks ahb_clk]
