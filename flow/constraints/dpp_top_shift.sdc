# Scan enable holds the AXI clock gate open, so every scan flop shifts on clk and no divided clock exists.
set ::top_clock_period 40.0
set ::top_axi_clock clk
source flow/constraints/dpp_top_clocks.sdc

# SHIFT MODE
# Test mode is on, so the core reset comes straight from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/dpp_top_ports.sdc
