source flow/scripts/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_stage $stage
set image $::env(IMAGE)
file mkdir [file dirname $image]

# LAYOUT
# The supply straps would cover the cells, and display controls need the GUI, so this session drops the straps.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# The default of one pixel per database unit fails to write at this size.
set microns_per_pixel [expr {$level eq "mpp_top" ? 0.25 : 0.1}]
if {[info exists ::env(MICRONS_PER_PIXEL)]} {
    set microns_per_pixel $::env(MICRONS_PER_PIXEL)
}
save_image -resolution $microns_per_pixel $image

# PLACEMENT DENSITY
save_image -resolution $microns_per_pixel -display_option {{Heat Maps/Placement Density} true} [file rootname $image]_density.png
