include = "signoff/nio_slice.limits.toml"
design = "designs/nio_slice.json"

[vars]
RESULTS = "build/nio_slice/results/asap7/nio_slice/base"

[files]
synth = "${RESULTS}/1_2_yosys.v"
odb = "${RESULTS}/6_final.odb"
gds = "${RESULTS}/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nio_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nio_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nio_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nio_slice/mbist.sdc"]

[[timing.port]]
name = ["pb_*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["sp_*"]
modes = ["func", "mbist"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["mbist_*", "scan_*", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["models/nio_macro_fault_pkg.sv", "models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/nio_macro_fault_pkg.sv", "models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops by scan flops and stitches the chains, which the RTL leaves open"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the core reset pin is asserted asynchronously and released through the slice's reset synchronizer"
