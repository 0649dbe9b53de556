set ::top_clock_period 7.142
set ::top_axi_clock axi_clk
source flow/constraints/dpp_top_clocks.sdc

# FUNCTIONAL MODE
# Test mode is off, so the core reset comes from the synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/dpp_top_ports.sdc
