source flow/scripts/load.tcl
read_stage pdn
read_constraints
set_layers
set_flow_dont_use

# INITIAL PLACEMENT
# The pins wait for the cells, so the first pass ignores them.
set density 0.60
global_placement -skip_io -density $density

# TIE CELLS
# Synthesis leaves one tie cell for each constant, so each load gets its own beside it.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
global_connect

# A level's own placements, held through the timing-driven pass (port_registers.tcl defines
# release_port_registers). Ahead of the scan chains and the pins, which follow the cells' places.
if {[file exists flow/$level/port_registers.tcl]} {
    source flow/$level/port_registers.tcl
}

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# PINS
source flow/$level/pins.tcl

# TIMING-DRIVEN PLACEMENT
# CI (GPLACE_CI) leaves out the timing-driven passes, whose repair takes most of the stage, and keeps its own database.
if {[info exists ::env(GPLACE_CI)]} {
    global_placement -routability_driven -density $density
    global_connect
    if {[info procs release_port_registers] ne ""} {
        release_port_registers
    }
    write_db $out/gplace_ci.odb
} else {
    global_placement -timing_driven -routability_driven -density $density
    global_connect
    if {[info procs release_port_registers] ne ""} {
        release_port_registers
    }
    write_db $out/gplace.odb
}
