# NORTH EDGE
# Every partition pin faces the top's band or the row channel, so all of them go on the north edge.
# Pins are placed again after the first global placement, next to their cells.
set_io_pin_constraint -region top:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
