set ::top_clock_period 7.142
set ::top_axi_clock axi_clk
source flow/constraints/dpp_top_clocks.sdc

# CAPTURE MODE
# Test mode is on, so the core reset comes straight from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low and capture runs at speed, with the AXI clock gate dividing.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/dpp_top_ports.sdc
