source flow/scripts/load.tcl
read_stage placed
read_constraints
set_layers
estimate_parasitics -placement

set views $::env(VIEWS)
file mkdir $views

# VIEWS
# One corner a session, since with several loaded every view takes the slow clock-to-output.
# Clocks are ideal until the partition has its tree.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/parse_engine.lef
}
write_timing_model -library_name parse_engine_$corner -cell_name parse_engine $views/parse_engine_$corner.lib
