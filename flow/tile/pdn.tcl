source flow/tile/load.tcl
tile_load 2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails under every row, joined by via stacks to TopMetal1 straps. The straps are the
# tile's supply pins, so the top's TopMetal2 straps can reach them anywhere along the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid tile -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid tile -layers {Metal1 TopMetal1}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(TILE_BUILD)/2_3_pdn.odb
