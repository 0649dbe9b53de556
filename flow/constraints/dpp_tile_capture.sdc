set ::tile_clock_period 7.142
source flow/constraints/dpp_tile_clocks.sdc

# CAPTURE MODE
# Capture is at speed with scan enable low. The tile has no test mode input, so its
# constraints equal the functional ones.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/dpp_tile_ports.sdc
source flow/constraints/dpp_tile_scan.sdc
