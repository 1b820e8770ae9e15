# EDGES
# Global placement places the pins again in a session of its own, so the edges come from the database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set band_low [expr {double([[[$block findInst u_pe0] getBBox] yMax]) / $dbu}]
set band_high [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set half [expr {$die_width / 2}]

# PIN REGIONS
# Packet in spreads over the band's west edge and vector out over its east edge, crypto over the north
# edge above crypto_if. Configuration, clocks, resets and test sit on the south edge under the column
# channel, so their wires run north in the channel and never over a bottom-row partition.
set_io_pin_constraint -region left:$band_low-$band_high -pin_names [get_ports pkt_in_*]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names [get_ports vec_out_*]
set_io_pin_constraint -region top:[expr {$half + 12.0}]-[expr {$die_width - 12.0}] -pin_names [get_ports crypto_*]
set_io_pin_constraint -region bottom:[expr {$half - 20.0}]-[expr {$half + 20.0}] -pin_names [get_ports {pkt_clk ahb_clk pkt_rst_n ahb_rst_n}]
set_io_pin_constraint -region bottom:[expr {$half - 60.0}]-[expr {$half + 60.0}] -pin_names [get_ports {ahb_h* scan_* test_mode}]

# M7 is left to the reserved buses and the straps.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0 -min_distance 1 -min_distance_in_tracks
