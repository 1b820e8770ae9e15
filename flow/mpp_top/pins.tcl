# EDGES
# Global placement places the pins again in a session of its own, so the edges come from the database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set band_low [expr {double([[[$block findInst u_pe0] getBBox] yMax]) / $dbu}]
set band_high [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set half [expr {$die_width / 2}]
set channel_low [expr {double([[[$block findInst u_pe0] getBBox] xMax]) / $dbu}]
set channel_high [expr {double([[[$block findInst u_pe2] getBBox] xMin]) / $dbu}]

# PIN REGIONS
# Packet in spreads over the band's west edge and vector out over its east edge, crypto over the north
# edge above crypto_if.
set_io_pin_constraint -region left:$band_low-$band_high -pin_names [get_ports pkt_in_*]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names [get_ports vec_out_*]
set_io_pin_constraint -region top:[expr {$half + 12.0}]-[expr {$die_width - 12.0}] -pin_names [get_ports crypto_*]

# Nothing of the top crosses a bottom-row partition, so the column channel is the only way north from
# the south edge. Configuration, clocks, resets and test pins stand at its foot, one micron in from
# each side, or their wires would run straight north into the blocked M7 over the bottom row.
set_io_pin_constraint -region bottom:[expr {$channel_low + 1.0}]-[expr {$channel_high - 1.0}] -pin_names [get_ports {ahb_h* pkt_clk ahb_clk pkt_rst_n ahb_rst_n scan_* test_mode}]

# M7 is left to the reserved buses and the straps.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0 -min_distance 1 -min_distance_in_tracks

# PORT BUFFERS
# Once the scan chains are stitched (this file's second reading, in global placement), each input and
# output port gets a buffer of its own, which placement puts beside it, so that no port meets logic
# directly: in the first sign-off, 57 AHB inputs did (top_route_1). The scan ports keep theirs too:
# with them taken out, as until top_rebuild_2, sign-off's port check found scan_out[4] to [7] driven
# straight from the chains' last gates. scan_data_paths.py traces the chains through buffers.
if {[info procs stitch_chain] ne ""} {
    set cells_before [llength [$block getInsts]]
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
    set inserted [expr {[llength [$block getInsts]] - $cells_before}]
    puts "port buffers: $inserted inserted"
}
