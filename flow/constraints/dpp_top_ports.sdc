# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival $::top_axi_clock]

# ADC SAMPLES
set adc_inputs [get_ports adc_data*]
set_input_delay {*}$core_outside -max 2.9 $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs

# READOUT BUS
set readout_outputs [get_ports {rd_data* rd_valid rd_last}]
set_output_delay {*}$core_outside -max 3.2 $readout_outputs
set_output_delay {*}$core_outside -min 0.0 $readout_outputs
set_input_delay {*}$core_outside -max 3.2 [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rd_ready]

# STROBES
set strobe_inputs [get_ports {line_strobe frame_strobe}]
set_input_delay {*}$core_outside -max 3.6 $strobe_inputs
set_input_delay {*}$core_outside -min 0.0 $strobe_inputs

# AXI PHASE
# The master outside samples axi_phase on clk, so it gets the readout bus's output budget.
set_output_delay {*}$core_outside -max 3.2 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0.0 [get_ports axi_phase]

# AXI4-LITE
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max 7.1 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.1 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN
# The tester takes a quarter of the period at each end, as at the tile's scan ports, which leaves
# the rest for the wire from the east end to the far tile.
set scan_budget [expr {0.25 * $::top_clock_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# CORE RESET
# rst_n is asynchronous at the pin. Its path to the synchronizer, and in test mode to the reset tree,
# is bounded to one core period instead of being timed against a clock edge.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# The bound above replaces the hold check, which has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
