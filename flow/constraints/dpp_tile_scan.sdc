# SCAN PORTS
# A quarter of the period is left outside at each end for the top's scan wiring.
set scan_budget [expr {0.25 * $::tile_clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# SCAN ENABLE
# Timed only in the flow's own constraints, where it is left free so that shift paths get hold repair.
set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]
