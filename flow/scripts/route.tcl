source flow/scripts/corners.tcl
read_stage grouted
read_guides $out/grouted.guide
set_layers

# DETAILED ROUTE
detailed_route \
    -output_drc $out/reports/routed_drc.rpt \
    -output_maze $out/logs/routed_maze.log \
    -drc_report_iter_step 1 \
    -verbose 1

if {![design_is_routed]} {
    error "nets are left unrouted"
}
write_db $out/routed.odb
