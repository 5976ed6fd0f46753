include = ["signoff/nio_top.limits.toml", "signoff/nio_top_common.toml"]
design = "designs/nio_top.json"

[vars]
RESULTS = "build/nio_top/results/asap7/nio_top/base"

[files]
synth = "${RESULTS}/1_2_yosys.v"
odb = "${RESULTS}/6_final.odb"
gds = "${RESULTS}/6_final.gds"
