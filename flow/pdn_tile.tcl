# cdm_tile power grid
set out $::env(OUT)
read_db $out/3_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid, Metal5 pins
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.00 -pitch 96.00 -offset 24.00
add_pdn_stripe -grid core -layer Metal5 -width 2.00 -pitch 30.24 -offset 7.56
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/4_pdn.odb
