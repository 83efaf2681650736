kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Bank outline at 56% utilization, fixed at RTL freeze: 1,059.84 x 1,330.56 um
[[goal]]
figure = "die_area_um2"
max = 1410500
