# CORE CLOCK
# The mode's file sets the period before sourcing this one.
create_clock -name clk -period $::tile_clock_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The timing views are written without the clock port's driver, because write_timing_model
# would otherwise add its delay to every arc of the view.
if {![info exists ::tile_views_without_clock_driver]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
