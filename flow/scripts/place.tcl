source flow/scripts/load.tcl
read_stage gplace
read_constraints
set_layers
set_flow_dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement

# SETUP REPAIR
# Against the 1.000 ns clock, so the routed A0 block keeps the margin that B0 needs.
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area

write_db $out/placed.odb
write_verilog $out/placed.v
