# CORE CLOCK
# The mode's file sets the period and the AXI port clock before sourcing this one.
create_clock -name clk -period $::top_clock_period [get_ports clk]

# AXI CLOCK
# axi_clk is clk divided by two in the clock unit's gate, whose enable toggles every cycle. The gate is
# found by its cell inside the clock unit, so that the flat layout and the flow both match it.
if {$::top_axi_clock eq "axi_clk"} {
  set axi_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_clock_reset?u_axi_gate?u_cell]
  set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]
  # Rises on every second rising edge of clk, from the gate's output pin. The kit's gate has only a
  # CLK to GCLK arc, so the timer takes the clock's latency through the gate's clock pin and never
  # through the enable register; no combinational master clock on the gate is needed.
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_output
}

# MARGINS
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
