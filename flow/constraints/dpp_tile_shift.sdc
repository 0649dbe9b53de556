set ::tile_clock_period 40.0
source flow/constraints/dpp_tile_clocks.sdc

# SHIFT MODE
# Scan enable is held high, so the chains shift and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/dpp_tile_ports.sdc
source flow/constraints/dpp_tile_scan.sdc
