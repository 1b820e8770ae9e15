source flow/scripts/corners.tcl
# The routed database after the ECO's swaps and its delay cells; FINISH_FROM names another stage (eco,
# for a level whose routing round has not run: top_route_1)
read_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco_route"}]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this check can only confirm that.
check_antennas -report_file $out/reports/final_antennas.rpt

# FILL
# Plain fillers only, since decap cells added after routing can break spacing to the wires.
# The placer keeps each threshold flavour's implant whole, so every flavour brings its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# FINAL DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
