source flow/scripts/load.tcl
read_stage floorplan
read_constraints
set_layers

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source flow/$level/pdn.tcl
pdngen

# Routing blockages that would cut the straps go in once the grid stands.
if {[file exists flow/$level/blockages.tcl]} {
    source flow/$level/blockages.tcl
}

# Every supply pin must be on its net, and each net must hold together.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
