# CORE
# fakeram_256x128 stands as a full-height wall, so the core is 84 um plus a 2 um halo, rounded up to 319 rows.
# The width gives 46% utilization of cells and macros, derived in the floorplan notes.
set row_height 0.27
set site_width 0.054
set core_height [expr {319 * $row_height}]
set core_width [expr {3991 * $site_width}]

# Four rows and twenty sites keep the pins and the supply pins clear of the rows.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
