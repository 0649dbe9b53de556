kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["adc_data*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["rd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["line_strobe", "frame_strobe"]
modes = ["func", "capture"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_words_per_ready_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 5900000.0
