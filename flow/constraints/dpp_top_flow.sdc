set ::top_clock_period 7.142
# The clock tree stage sets the AXI clock to clk while it builds the tree.
if {![info exists ::top_axi_clock]} {
  set ::top_axi_clock axi_clk
}
source flow/constraints/dpp_top_clocks.sdc
source flow/constraints/dpp_top_ports.sdc

# TEST CONTROLS
# The flow leaves scan enable and test mode free, so that shift paths and the reset bypass are timed at the
# functional period and get hold repair. The sign-off modes fix both by case analysis.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 2.0 $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# SLEW
# The kit's cells allow 2.5 ns, so without a tighter bound the repair leaves the long wires from the
# tiles' outputs to the top's registers unbuffered, at 1.5 ns of slew and a 1 ns setup miss. This
# bound is the flow's alone; the sign-off modes hold the kit's limits.
set_max_transition 0.75 [current_design]
