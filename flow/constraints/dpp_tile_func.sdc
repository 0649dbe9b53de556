set ::tile_clock_period 7.142
source flow/constraints/dpp_tile_clocks.sdc

# FUNCTIONAL MODE
# Scan enable is held low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/dpp_tile_ports.sdc
source flow/constraints/dpp_tile_scan.sdc
