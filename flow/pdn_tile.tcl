# Tile power grid

source flow/common.tcl

read_db $build/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the rails and straps
# M2 doubles the M1 rails, as the kit's cells expect. The M5 straps are the tile's supply pins.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_strap_width -spacing $pdn_strap_spacing \
  -pitch $pdn_strap_pitch -offset $pdn_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_pdn.odb
puts "pdn: wrote $build/2_pdn.odb"
