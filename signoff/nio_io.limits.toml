kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["wstb_clk", "rden_clk"]
modes = ["func", "mbist"]
period_ns = 2.2222
uncertainty_ns = [0.010, 0.0667]

[[timing.clock]]
name = ["ahb_clk"]
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
