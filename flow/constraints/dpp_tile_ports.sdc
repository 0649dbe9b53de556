source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival clk]

# ADC SAMPLES
set_input_delay {*}$outside -max 3.2 [get_ports adc_data*]
set_input_delay {*}$outside -min 0.0 [get_ports adc_data*]

# FROM TOP REGISTERS
set from_top [get_ports {rst_n tag_valid tag_slot* line_tick cfg_* trim_* lrn_sel* line_sel*}]
set_input_delay {*}$outside -max 1.5 $from_top
set_input_delay {*}$outside -min 0.1 $from_top

# TO TOP REGISTERS
set to_top [get_ports {lrn_data* line_data* line_done pileup*}]
set_output_delay {*}$outside -max 2.0 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# NEIGHBOUR EXCHANGE
# The minimum input delay is the partner's earliest launch less the skew allowed between tiles,
# so the hold repair of this tile puts the delay in front of its own receiving registers.
set_input_delay {*}$outside -max 1.2 [get_ports {nbr_w_in* nbr_e_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {nbr_w_in* nbr_e_in*}]
set_output_delay {*}$outside -max 0.5 [get_ports {nbr_w_out* nbr_e_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {nbr_w_out* nbr_e_out*}]

# FEEDTHROUGH
# The readout bus and its ready cross the tile through buffers only. Each direction is bounded
# pin to pin by the maximum delay, so that the tile's repair spaces the repeaters and the top
# budgets the rest of the path from its register to its pin. Both ends count from the clock's
# source, not from the mean arrival: a reference pin would add the tile's insertion delay to the
# launch side only, and the bound would then hold the buffers to 1.5 ns less that delay. The
# external delays are zero, so the bound is the tile's own share alone, and the ports stay clocked
# for their hold check. The whole path, top register to top register, is timed flat.
set feedthrough_in [get_ports {ft_down_in* ft_up_in}]
set feedthrough_out [get_ports {ft_down_out* ft_up_out}]
set_input_delay -clock clk 0.0 $feedthrough_in
set_output_delay -clock clk 0.0 $feedthrough_out
set_max_delay 1.5 -from [get_ports ft_down_in*] -to [get_ports ft_down_out*]
set_max_delay 1.5 -from [get_ports ft_up_in] -to [get_ports ft_up_out]
