# PIN SIDES AND ORDER
pins_on_edge south {adc_data*} -order ascending
pins_on_edge south {rd_data* rd_valid rd_last rd_ready}
pins_on_edge east {clk rst_n line_strobe frame_strobe axi_phase s_axi_* scan_* test_mode}

# LAYERS
signal_pins Metal2 Metal5
supply_pins TopMetal2 {VDD VSS}

# MACROS AND KEEP-OUTS
# Four tiles and six memories, all R0. The keep-outs are the three tile channels, the two pin
# channels, the pin channel east of the trim and learned memories and the corridor between them.
macros 10 -orientations {R0}
keepouts 7

# FLOW SETTINGS
setting PLATFORM ihp-sg13g2
setting SYNTH_HIERARCHICAL 0
