kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["phy_*"]
modes = ["func", "mbist"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["pb*"]
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]
figure = "bench_read_throughput_pct"
min = 100

[[goal]]
figure = "bench_write_throughput_pct"
min = 100

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
max = 82400
