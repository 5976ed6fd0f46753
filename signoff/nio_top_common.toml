[vars]
SLICE_VIEWS = "build/nio_slice/results/asap7/nio_slice/base"
IO_VIEWS = "build/nio_io/results/asap7/nio_io/base"

# Power bumps. The die (586.656 x 140.4 um) carries a regular array of 15 x 4
# bumps, 39.110 x 35.1 um apart and half a pitch in from every edge, with VDD
# and VSS alternating in both directions. The array divides the die evenly,
# and at the estimated power it holds the drop near 1.3% (13 x 3 bumps read
# 1.9% on VSS at u_io). Each 16 um pad covers two M9 straps of its net, given
# as three points on each.
[power]
sources.VDD = [
  ["M9", 24.444, 12.55], ["M9", 24.444, 17.55], ["M9", 24.444, 22.55], ["M9", 17.926, 12.55], ["M9", 17.926, 17.55], ["M9", 17.926, 22.55],
  ["M9", 102.66, 12.55], ["M9", 102.66, 17.55], ["M9", 102.66, 22.55], ["M9", 96.142, 12.55], ["M9", 96.142, 17.55], ["M9", 96.142, 22.55],
  ["M9", 180.876, 12.55], ["M9", 180.876, 17.55], ["M9", 180.876, 22.55], ["M9", 174.358, 12.55], ["M9", 174.358, 17.55], ["M9", 174.358, 22.55],
  ["M9", 259.092, 12.55], ["M9", 259.092, 17.55], ["M9", 259.092, 22.55], ["M9", 252.574, 12.55], ["M9", 252.574, 17.55], ["M9", 252.574, 22.55],
  ["M9", 337.308, 12.55], ["M9", 337.308, 17.55], ["M9", 337.308, 22.55], ["M9", 330.79, 12.55], ["M9", 330.79, 17.55], ["M9", 330.79, 22.55],
  ["M9", 415.524, 12.55], ["M9", 415.524, 17.55], ["M9", 415.524, 22.55], ["M9", 409.006, 12.55], ["M9", 409.006, 17.55], ["M9", 409.006, 22.55],
  ["M9", 493.74, 12.55], ["M9", 493.74, 17.55], ["M9", 493.74, 22.55], ["M9", 487.222, 12.55], ["M9", 487.222, 17.55], ["M9", 487.222, 22.55],
  ["M9", 571.956, 12.55], ["M9", 571.956, 17.55], ["M9", 571.956, 22.55], ["M9", 565.438, 12.55], ["M9", 565.438, 17.55], ["M9", 565.438, 22.55],
  ["M9", 63.552, 47.65], ["M9", 63.552, 52.65], ["M9", 63.552, 57.65], ["M9", 57.034, 47.65], ["M9", 57.034, 52.65], ["M9", 57.034, 57.65],
  ["M9", 141.768, 47.65], ["M9", 141.768, 52.65], ["M9", 141.768, 57.65], ["M9", 135.25, 47.65], ["M9", 135.25, 52.65], ["M9", 135.25, 57.65],
  ["M9", 219.984, 47.65], ["M9", 219.984, 52.65], ["M9", 219.984, 57.65], ["M9", 213.466, 47.65], ["M9", 213.466, 52.65], ["M9", 213.466, 57.65],
  ["M9", 298.2, 47.65], ["M9", 298.2, 52.65], ["M9", 298.2, 57.65], ["M9", 291.682, 47.65], ["M9", 291.682, 52.65], ["M9", 291.682, 57.65],
  ["M9", 376.416, 47.65], ["M9", 376.416, 52.65], ["M9", 376.416, 57.65], ["M9", 369.898, 47.65], ["M9", 369.898, 52.65], ["M9", 369.898, 57.65],
  ["M9", 454.632, 47.65], ["M9", 454.632, 52.65], ["M9", 454.632, 57.65], ["M9", 448.114, 47.65], ["M9", 448.114, 52.65], ["M9", 448.114, 57.65],
  ["M9", 532.848, 47.65], ["M9", 532.848, 52.65], ["M9", 532.848, 57.65], ["M9", 526.33, 47.65], ["M9", 526.33, 52.65], ["M9", 526.33, 57.65],
  ["M9", 24.444, 82.75], ["M9", 24.444, 87.75], ["M9", 24.444, 92.75], ["M9", 17.926, 82.75], ["M9", 17.926, 87.75], ["M9", 17.926, 92.75],
  ["M9", 102.66, 82.75], ["M9", 102.66, 87.75], ["M9", 102.66, 92.75], ["M9", 96.142, 82.75], ["M9", 96.142, 87.75], ["M9", 96.142, 92.75],
  ["M9", 180.876, 82.75], ["M9", 180.876, 87.75], ["M9", 180.876, 92.75], ["M9", 174.358, 82.75], ["M9", 174.358, 87.75], ["M9", 174.358, 92.75],
  ["M9", 259.092, 82.75], ["M9", 259.092, 87.75], ["M9", 259.092, 92.75], ["M9", 252.574, 82.75], ["M9", 252.574, 87.75], ["M9", 252.574, 92.75],
  ["M9", 337.308, 82.75], ["M9", 337.308, 87.75], ["M9", 337.308, 92.75], ["M9", 330.79, 82.75], ["M9", 330.79, 87.75], ["M9", 330.79, 92.75],
  ["M9", 415.524, 82.75], ["M9", 415.524, 87.75], ["M9", 415.524, 92.75], ["M9", 409.006, 82.75], ["M9", 409.006, 87.75], ["M9", 409.006, 92.75],
  ["M9", 493.74, 82.75], ["M9", 493.74, 87.75], ["M9", 493.74, 92.75], ["M9", 487.222, 82.75], ["M9", 487.222, 87.75], ["M9", 487.222, 92.75],
  ["M9", 571.956, 82.75], ["M9", 571.956, 87.75], ["M9", 571.956, 92.75], ["M9", 565.438, 82.75], ["M9", 565.438, 87.75], ["M9", 565.438, 92.75],
  ["M9", 63.552, 117.85], ["M9", 63.552, 122.85], ["M9", 63.552, 127.85], ["M9", 57.034, 117.85], ["M9", 57.034, 122.85], ["M9", 57.034, 127.85],
  ["M9", 141.768, 117.85], ["M9", 141.768, 122.85], ["M9", 141.768, 127.85], ["M9", 135.25, 117.85], ["M9", 135.25, 122.85], ["M9", 135.25, 127.85],
  ["M9", 219.984, 117.85], ["M9", 219.984, 122.85], ["M9", 219.984, 127.85], ["M9", 213.466, 117.85], ["M9", 213.466, 122.85], ["M9", 213.466, 127.85],
  ["M9", 298.2, 117.85], ["M9", 298.2, 122.85], ["M9", 298.2, 127.85], ["M9", 291.682, 117.85], ["M9", 291.682, 122.85], ["M9", 291.682, 127.85],
  ["M9", 376.416, 117.85], ["M9", 376.416, 122.85], ["M9", 376.416, 127.85], ["M9", 369.898, 117.85], ["M9", 369.898, 122.85], ["M9", 369.898, 127.85],
  ["M9", 454.632, 117.85], ["M9", 454.632, 122.85], ["M9", 454.632, 127.85], ["M9", 448.114, 117.85], ["M9", 448.114, 122.85], ["M9", 448.114, 127.85],
  ["M9", 532.848, 117.85], ["M9", 532.848, 122.85], ["M9", 532.848, 127.85], ["M9", 526.33, 117.85], ["M9", 526.33, 122.85], ["M9", 526.33, 127.85]
]
sources.VSS = [
  ["M9", 60.293, 12.55], ["M9", 60.293, 17.55], ["M9", 60.293, 22.55], ["M9", 53.775, 12.55], ["M9", 53.775, 17.55], ["M9", 53.775, 22.55],
  ["M9", 138.509, 12.55], ["M9", 138.509, 17.55], ["M9", 138.509, 22.55], ["M9", 131.991, 12.55], ["M9", 131.991, 17.55], ["M9", 131.991, 22.55],
  ["M9", 216.725, 12.55], ["M9", 216.725, 17.55], ["M9", 216.725, 22.55], ["M9", 210.207, 12.55], ["M9", 210.207, 17.55], ["M9", 210.207, 22.55],
  ["M9", 294.941, 12.55], ["M9", 294.941, 17.55], ["M9", 294.941, 22.55], ["M9", 288.423, 12.55], ["M9", 288.423, 17.55], ["M9", 288.423, 22.55],
  ["M9", 373.157, 12.55], ["M9", 373.157, 17.55], ["M9", 373.157, 22.55], ["M9", 366.639, 12.55], ["M9", 366.639, 17.55], ["M9", 366.639, 22.55],
  ["M9", 451.373, 12.55], ["M9", 451.373, 17.55], ["M9", 451.373, 22.55], ["M9", 444.855, 12.55], ["M9", 444.855, 17.55], ["M9", 444.855, 22.55],
  ["M9", 529.589, 12.55], ["M9", 529.589, 17.55], ["M9", 529.589, 22.55], ["M9", 523.071, 12.55], ["M9", 523.071, 17.55], ["M9", 523.071, 22.55],
  ["M9", 21.185, 47.65], ["M9", 21.185, 52.65], ["M9", 21.185, 57.65], ["M9", 14.667, 47.65], ["M9", 14.667, 52.65], ["M9", 14.667, 57.65],
  ["M9", 99.401, 47.65], ["M9", 99.401, 52.65], ["M9", 99.401, 57.65], ["M9", 92.883, 47.65], ["M9", 92.883, 52.65], ["M9", 92.883, 57.65],
  ["M9", 177.617, 47.65], ["M9", 177.617, 52.65], ["M9", 177.617, 57.65], ["M9", 171.099, 47.65], ["M9", 171.099, 52.65], ["M9", 171.099, 57.65],
  ["M9", 255.833, 47.65], ["M9", 255.833, 52.65], ["M9", 255.833, 57.65], ["M9", 249.315, 47.65], ["M9", 249.315, 52.65], ["M9", 249.315, 57.65],
  ["M9", 334.049, 47.65], ["M9", 334.049, 52.65], ["M9", 334.049, 57.65], ["M9", 327.531, 47.65], ["M9", 327.531, 52.65], ["M9", 327.531, 57.65],
  ["M9", 412.265, 47.65], ["M9", 412.265, 52.65], ["M9", 412.265, 57.65], ["M9", 405.747, 47.65], ["M9", 405.747, 52.65], ["M9", 405.747, 57.65],
  ["M9", 490.481, 47.65], ["M9", 490.481, 52.65], ["M9", 490.481, 57.65], ["M9", 483.963, 47.65], ["M9", 483.963, 52.65], ["M9", 483.963, 57.65],
  ["M9", 568.697, 47.65], ["M9", 568.697, 52.65], ["M9", 568.697, 57.65], ["M9", 562.179, 47.65], ["M9", 562.179, 52.65], ["M9", 562.179, 57.65],
  ["M9", 60.293, 82.75], ["M9", 60.293, 87.75], ["M9", 60.293, 92.75], ["M9", 53.775, 82.75], ["M9", 53.775, 87.75], ["M9", 53.775, 92.75],
  ["M9", 138.509, 82.75], ["M9", 138.509, 87.75], ["M9", 138.509, 92.75], ["M9", 131.991, 82.75], ["M9", 131.991, 87.75], ["M9", 131.991, 92.75],
  ["M9", 216.725, 82.75], ["M9", 216.725, 87.75], ["M9", 216.725, 92.75], ["M9", 210.207, 82.75], ["M9", 210.207, 87.75], ["M9", 210.207, 92.75],
  ["M9", 294.941, 82.75], ["M9", 294.941, 87.75], ["M9", 294.941, 92.75], ["M9", 288.423, 82.75], ["M9", 288.423, 87.75], ["M9", 288.423, 92.75],
  ["M9", 373.157, 82.75], ["M9", 373.157, 87.75], ["M9", 373.157, 92.75], ["M9", 366.639, 82.75], ["M9", 366.639, 87.75], ["M9", 366.639, 92.75],
  ["M9", 451.373, 82.75], ["M9", 451.373, 87.75], ["M9", 451.373, 92.75], ["M9", 444.855, 82.75], ["M9", 444.855, 87.75], ["M9", 444.855, 92.75],
  ["M9", 529.589, 82.75], ["M9", 529.589, 87.75], ["M9", 529.589, 92.75], ["M9", 523.071, 82.75], ["M9", 523.071, 87.75], ["M9", 523.071, 92.75],
  ["M9", 21.185, 117.85], ["M9", 21.185, 122.85], ["M9", 21.185, 127.85], ["M9", 14.667, 117.85], ["M9", 14.667, 122.85], ["M9", 14.667, 127.85],
  ["M9", 99.401, 117.85], ["M9", 99.401, 122.85], ["M9", 99.401, 127.85], ["M9", 92.883, 117.85], ["M9", 92.883, 122.85], ["M9", 92.883, 127.85],
  ["M9", 177.617, 117.85], ["M9", 177.617, 122.85], ["M9", 177.617, 127.85], ["M9", 171.099, 117.85], ["M9", 171.099, 122.85], ["M9", 171.099, 127.85],
  ["M9", 255.833, 117.85], ["M9", 255.833, 122.85], ["M9", 255.833, 127.85], ["M9", 249.315, 117.85], ["M9", 249.315, 122.85], ["M9", 249.315, 127.85],
  ["M9", 334.049, 117.85], ["M9", 334.049, 122.85], ["M9", 334.049, 127.85], ["M9", 327.531, 117.85], ["M9", 327.531, 122.85], ["M9", 327.531, 127.85],
  ["M9", 412.265, 117.85], ["M9", 412.265, 122.85], ["M9", 412.265, 127.85], ["M9", 405.747, 117.85], ["M9", 405.747, 122.85], ["M9", 405.747, 127.85],
  ["M9", 490.481, 117.85], ["M9", 490.481, 122.85], ["M9", 490.481, 127.85], ["M9", 483.963, 117.85], ["M9", 483.963, 122.85], ["M9", 483.963, 127.85],
  ["M9", 568.697, 117.85], ["M9", 568.697, 122.85], ["M9", 568.697, 127.85], ["M9", 562.179, 117.85], ["M9", 562.179, 122.85], ["M9", 562.179, 127.85]
]

[[mode]]
name = "func"
sdc = ["constraints/nio_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nio_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nio_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nio_top/mbist.sdc"]

[[timing.port]]
name = ["scan_*", "test_mode"]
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
load_ff = 10

[[macro]]
name = "nio_slice"
lef = "${SLICE_VIEWS}/nio_slice.lef"
gds = "${SLICE_VIEWS}/6_final.gds"
lib = { slow = "${SLICE_VIEWS}/nio_slice_slow.lib", typical = "${SLICE_VIEWS}/nio_slice_typical.lib", fast = "${SLICE_VIEWS}/nio_slice_fast.lib" }

[[macro]]
name = "nio_io"
lef = "${IO_VIEWS}/nio_io.lef"
gds = "${IO_VIEWS}/6_final.gds"
lib = { slow = "${IO_VIEWS}/nio_io_slow.lib", typical = "${IO_VIEWS}/nio_io_typical.lib", fast = "${IO_VIEWS}/nio_io_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/nio_macro_fault_pkg.sv", "models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/nio_macro_fault_pkg.sv", "models/fakeregfile_64x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, clocked by the launching domain"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the register file takes every transfer as a single access"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops by scan flops and stitches the chains, which the RTL leaves open"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "wstb_rst_n", "rden_rst_n"]
to = ["u_io.*", "u_slice*.core_rst_n"]
modes = ["func", "mbist"]
reason = "the partitions release their reset pins through reset synchronizers of their own"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "wstb_rst_n", "rden_rst_n", "ahb_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asserted asynchronously and released through a reset synchronizer in every clock that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_io.cfg_update_ack_*", "u_io.cfg_wcap_done", "u_io.evt_*", "u_io.stat_rd_ready", "u_mbist.done", "u_mbist.results_stable", "u_regs.cmd_req", "u_regs.mbist_request", "u_sequencer.cmd_ack", "u_sequencer.*_abort_toggle", "u_sequencer.transfer_active", "u_station*.seq_status"]
reason = "handshakes, status levels and event toggles between the register file and the core and strobe clocks pass two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_word"]
reason = "the command word is held while its request passes a synchronizer, and the sequencer loads it on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_regs.cfg_*"]
to = ["u_io.cfg_*"]
reason = "settings enter the I/O partition, which loads them into its shadows only after its own update synchronizer"

[[crossing]]
scheme = "other"
from = ["u_io.cfg_wcap_word", "u_mbist.fail"]
to = ["ahb_hrdata"]
reason = "capture words and MBIST fail bits are static when read, each qualified by a synchronized done flag"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_io.scan_in", "u_slice*.scan_in"]
modes = ["func", "mbist"]
reason = "chain inputs carry data only in shift, where one tester clock drives every partition; outside scan test the tester holds them still"
