# PKT_CLK
set shift_period 10000.0
create_clock -name pkt_clk -period $shift_period [get_ports pkt_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks pkt_clk]
set_clock_uncertainty -hold 8 [get_clocks pkt_clk]

# TEST PINS
# Shift mode holds scan_en high, so every flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# test_mode opens the clock gates and bypasses the reset synchronizers during shift.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM models have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pkt_clk]
set input_budget [expr {0.50 * $shift_period}]
set output_budget [expr {0.50 * $shift_period}]

# Reset, beats, results and configuration
set data_inputs [get_ports {pkt_rst_n in_valid in_first in_last in_data[*] in_len[*] in_tag[*] in_state[*] out_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] role enable}]
set data_outputs [get_ports {in_ready out_valid out_last out_data[*] out_cvalid[*] out_tag[*] out_state[*] cfg_ready cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan chains
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
