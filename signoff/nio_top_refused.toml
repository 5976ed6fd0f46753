include = ["signoff/nio_top.limits.toml", "signoff/nio_top_common.toml"]
design = "designs/nio_top_refused.json"

[vars]
RESULTS = "build/nio_top/results/asap7/nio_top/refused"
BASE = "build/nio_top/results/asap7/nio_top/base"

[files]
synth = "${RESULTS}/1_2_yosys.v"
odb = "${RESULTS}/6_final.odb"
gds = "${RESULTS}/6_final.gds"

# a metal-only change: every cell of the base keeps its master, place and
# orientation, fill included
[frozen]
start = "${BASE}/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
