source flow/scripts/load.tcl
read_stage scan
read_constraints

# OUTLINE
source flow/$level/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
set_layers

# MACROS
source flow/$level/macros.tcl

# PINS
source flow/$level/pins.tcl

# TAPS
# Rows within 2 um of a macro are cut, so no cell sits in a halo.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

write_db $out/floorplan.odb
