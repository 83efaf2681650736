kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_rp"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [1.0, 5.0]
output_ns = [-0.3, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [1.0, 11.0]
output_ns = [-0.3, 11.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_transform_cycles"
max = 272
