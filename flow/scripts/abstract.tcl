source flow/scripts/load.tcl
read_stage placed
read_constraints
set_layers
estimate_parasitics -placement

# VIEWS
# Slow corner only, with ideal clocks until the partition has its tree.
write_abstract_lef -bloat_occupied_layers $out/parse_engine.lef
write_timing_model -library_name parse_engine_slow -cell_name parse_engine $out/parse_engine_slow.lib
