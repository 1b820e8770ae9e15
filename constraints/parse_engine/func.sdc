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

# TEST PINS
# The flow leaves scan_en and test_mode free (SDC_TEST_FREE) so that shift paths get hold repair too.
if {![info exists ::env(SDC_TEST_FREE)] || !$::env(SDC_TEST_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM models have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# Timing views are written from this SDC under SDC_VIEW, without the input driver and without the
# output load, since write_timing_model counts either into every arc. The load enters through the
# output nets' reduced parasitics, which keep it once the SDC's port budgets have timed the design: on
# the A0 partition at SS, out_data[41] (an INVx1 behind 0.3 fF of wire) got a clock-to-output table of
# 531.7 ps at 0.72 fF, the session's arrival under the 10 fF load (527.8 ps), some 75 ps over the path at
# the load of the table (views_fix_1 in runs/).
if {![info exists ::env(SDC_VIEW)] || !$::env(SDC_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 10 [all_outputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pkt_clk]
set input_budget [expr {0.50 * $pkt_period}]
set output_budget [expr {0.40 * $pkt_period}]

# Reset, already synchronized at the top
set_input_delay {*}$outside -max $input_budget [get_ports pkt_rst_n]
set_input_delay {*}$outside -min 0 [get_ports pkt_rst_n]

# Beats in
set beat_inputs [get_ports {in_valid in_first in_last in_data[*] in_len[*] in_tag[*] in_state[*]}]
set_input_delay {*}$outside -max $input_budget $beat_inputs
set_input_delay {*}$outside -min 0 $beat_inputs
set_output_delay {*}$outside -max $output_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Results out
set result_outputs [get_ports {out_valid out_last out_data[*] out_cvalid[*] out_tag[*] out_state[*]}]
set_output_delay {*}$outside -max $output_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max $input_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Configuration
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] role enable}]
set config_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$outside -max $input_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $output_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
