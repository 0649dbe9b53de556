# UTILIZATION
utilization 58.0 -growth 1.132 -tolerance 5.0

# PIN SIDES AND ORDER
pins_on_edge south {adc_data*} -order ascending
pins_on_edge south {ft_down_out* ft_up_in} -order ascending
pins_on_edge north {ft_down_in* ft_up_out}
pins_on_edge west {nbr_w_in* nbr_w_out*}
pins_on_edge east {nbr_e_in* nbr_e_out*}
pins_on_edge north {clk rst_n scan_en scan_in* scan_out* tag_* line_tick cfg_* trim_* lrn_* line_sel* line_data* line_done pileup*}
pin_at_middle clk north
matched y nbr_e_out nbr_w_in
matched y nbr_e_in nbr_w_out
matched x ft_down_in ft_down_out
matched x ft_up_out ft_up_in

# LAYERS
signal_pins Metal2 Metal5
supply_pins TopMetal1 {VDD VSS}

# MACROS AND KEEP-OUTS
macros 0
keepouts 0

# SCAN
scan_chains 2

# FLOW SETTINGS
setting MIN_ROUTING_LAYER Metal2
setting MAX_ROUTING_LAYER Metal5
setting TILE_UTILIZATION 0.575
setting TILE_GROWTH 1.132
setting SCAN_CHAINS 2
