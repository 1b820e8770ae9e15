# CLOCKS
# Both clocks come from the tester at the shift rate but stay asynchronous, so no chain mixes them.
set shift_period 10000.0
create_clock -name pkt_clk -period $shift_period [get_ports pkt_clk]
create_clock -name ahb_clk -period $shift_period [get_ports ahb_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Shift mode holds scan_en high, so every flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# test_mode opens the clock gates and bypasses the reset synchronizers during shift.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register file model has a typical view only.
set regfile_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $regfile_cells
set_timing_derate -late 1.10 -cell_delay $regfile_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pkt_outside [at_mean_arrival pkt_clk]
set ahb_outside [at_mean_arrival ahb_clk]
set budget [expr {0.50 * $shift_period}]

# Packet in, vector out and crypto
set packet_inputs [get_ports {pkt_in_tvalid pkt_in_tdata[*] pkt_in_tkeep[*] pkt_in_tlast vec_out_ready crypto_req_ready crypto_rsp_tvalid crypto_rsp_tdata[*] crypto_rsp_tkeep[*] crypto_rsp_tlast crypto_rsp_tid[*] crypto_rsp_tuser[*]}]
set packet_outputs [get_ports {pkt_in_tready vec_out_valid vec_out_data[*] vec_out_cvalid[*] vec_out_status[*] crypto_req_valid crypto_req_tag[*] crypto_req_offset[*] crypto_rsp_tready}]
set_input_delay {*}$pkt_outside -max $budget $packet_inputs
set_input_delay {*}$pkt_outside -min 0 $packet_inputs
set_output_delay {*}$pkt_outside -max $budget $packet_outputs
set_output_delay {*}$pkt_outside -min 0 $packet_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_outside -max $budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan chains
# Chain 19 holds the ahb_clk registers, and every other chain is on pkt_clk.
set pkt_scan_inputs {}
set pkt_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend pkt_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend pkt_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$pkt_outside -max $budget $pkt_scan_inputs
set_input_delay {*}$pkt_outside -min 0 $pkt_scan_inputs
set_output_delay {*}$pkt_outside -max $budget $pkt_scan_outputs
set_output_delay {*}$pkt_outside -min 0 $pkt_scan_outputs
set_input_delay {*}$ahb_outside -max $budget [get_ports {scan_in[19]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb_outside -max $budget [get_ports {scan_out[19]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[19]}]

# scan_en and test_mode reach the registers of both clocks.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$pkt_outside -max $budget $test_inputs
set_input_delay {*}$pkt_outside -min 0 $test_inputs
set_input_delay {*}$ahb_outside -max $budget -add_delay $test_inputs
set_input_delay {*}$ahb_outside -min 0 -add_delay $test_inputs

# ASYNCHRONOUS RESETS
# In test_mode pkt_rst_n bypasses reset_sync and reaches every pkt_clk register, bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports pkt_rst_n]
# pkt_rst_n has no clock at the pin, so it has no hold relation to any register.
set_false_path -hold -from [get_ports pkt_rst_n]
# In test_mode ahb_rst_n bypasses reset_sync and reaches every ahb_clk register, bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports ahb_rst_n]
# ahb_rst_n has no clock at the pin, so it has no hold relation to any register.
set_false_path -hold -from [get_ports ahb_rst_n]

# CLOCK CROSSINGS
# Functional crossings stay asynchronous at the shift rate, so they keep the same bound of one period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ahb_clk] -to [get_clocks pkt_clk]
# Functional crossings stay asynchronous at the shift rate, so they keep the same bound of one period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pkt_clk] -to [get_clocks ahb_clk]
# The clocks are asynchronous, so no hold relation exists from ahb_clk to pkt_clk.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks pkt_clk]
# The clocks are asynchronous, so no hold relation exists from pkt_clk to ahb_clk.
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks ahb_clk]
