# PIN REGIONS
# Packet in spreads over the band's west edge and vector out over its east edge, crypto over the north edge
# above crypto_if, and configuration, clocks, resets and test along the south strip.
set band_low [expr {$band_y}]
set band_high [expr {$die_height - $margin}]
set half [expr {$die_width / 2}]
set column_low [expr {$half - 40.0}]
set column_high [expr {$half + 40.0}]

set_io_pin_constraint -region left:$band_low-$band_high -pin_names [get_ports pkt_in_*]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names [get_ports vec_out_*]
set_io_pin_constraint -region top:$half-$die_width -pin_names [get_ports crypto_*]
set_io_pin_constraint -region bottom:$column_low-$column_high -pin_names [get_ports {pkt_clk ahb_clk pkt_rst_n ahb_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {ahb_* scan_* test_mode}]

# M7 is left to the reserved buses and the straps.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0 -min_distance 1 -min_distance_in_tracks
