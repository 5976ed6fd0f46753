kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
