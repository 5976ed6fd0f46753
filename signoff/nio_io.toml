include = "signoff/nio_io.limits.toml"
design = "designs/nio_io.json"

[vars]
RESULTS = "build/nio_io/results/asap7/nio_io/base"

[files]
synth = "${RESULTS}/1_2_yosys.v"
odb = "${RESULTS}/6_final.odb"
gds = "${RESULTS}/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nio_io/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nio_io/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nio_io/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nio_io/mbist.sdc"]

[[timing.port]]
name = ["phy_*"]
modes = ["func", "mbist"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["sp_*"]
modes = ["func", "mbist"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["cfg_*", "stat_*", "evt_*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, clocked by the launching domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops by scan flops and stitches the chains, which the RTL leaves open"

[[crossing]]
scheme = "other"
from = ["u_wr_core.bank_read_*", "u_march.*", "u_tx.*", "u_rx.*"]
to = ["u_wr_bank*.bypass", "u_rd_bank*.bypass"]
reason = "the scan bypass registers observe the bank inputs and are read only in test mode, where one tester clock drives every bank clock"

[[crossing]]
scheme = "static"
from = ["u_march.*"]
to = ["u_wr_bank*.u_ram.*", "u_rd_bank*.u_ram.*"]
modes = ["func"]
reason = "outside MBIST the collar muxes select the functional inputs and the engine stays idle"

[[crossing]]
scheme = "static"
from = ["u_rd_bank*.read_data"]
to = ["u_march.*"]
modes = ["func"]
reason = "the engine compares read data only in MBIST, where the read banks run on the core clock"

[[crossing]]
scheme = "static"
from = ["u_rx.*", "u_tx.*", "u_rd_bank*.read_data"]
to = ["u_wr_bank*.u_ram.*", "u_rd_bank*.u_ram.*", "u_tx.g_head*"]
modes = ["mbist"]
reason = "MBIST holds both strobe domains in reset before the bank clocks switch, so their pointers and words stay still and the flop head does not load"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "wstb_rst_n", "rden_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asserted asynchronously and released through its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_mbist.strobe_hold"]
reason = "MBIST entry asserts both strobe resets from the core clock, and their synchronizers release them"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_update"]
reason = "the update request is a toggle from the register file, taken through a two-stage synchronizer on each side"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.write_gray", "u_rx.write_pointer[7]", "u_wr_core.read_gray", "u_wr_core.read_pointer[7]", "u_rd_core.write_gray", "u_rd_core.write_pointer[7]", "u_tx.read_gray", "u_tx.read_pointer[7]"]
reason = "Gray pointers of both FIFOs, where synthesis merges the top Gray bit with the binary pointer's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_wr_core.u_flush.state[0]", "u_rd_core.u_flush.state[0]", "u_rx.flush_cleared", "u_tx.flush_cleared", "u_wstb_reset_sync.stage2", "u_rden_reset_sync.stage2"]
reason = "flush requests, their acknowledges and the strobe domains' reset state are levels taken through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_core.read_done"]
stages = 3
reason = "the end of a read takes one stage more than the write pointer, so read ready cannot rise before the last word's pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_wr_clock_switch.strobe_enable", "u_rd_clock_switch.strobe_enable", "u_wr_clock_switch.core_selected", "u_rd_clock_switch.core_selected"]
gated_by = ["u_mbist.clock_select"]
reason = "the glitch-free clock switch passes each leg's enable to the other leg through two stages, gated by the MBIST select"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.clock_select"]
gated_by = ["u_wr_clock_switch.core_selected", "u_rd_clock_switch.core_selected"]
reason = "the MBIST select enters each strobe leg's two-stage synchronizer together with the core leg's enable"

[[crossing]]
scheme = "qualified"
from = ["cfg_rx_slip", "cfg_tx_slip", "cfg_rx_dbi_en", "cfg_tx_dbi_en", "cfg_train_mode", "cfg_train_pattern", "cfg_wcap_en", "cfg_rx_dly", "cfg_tx_dly"]
reason = "settings load into their shadow registers only after the update toggle has passed its synchronizer and the path is idle"

[[crossing]]
scheme = "other"
from = ["u_tx.stat_rd_ready", "u_rx.u_overflow.toggle", "u_tx.u_underrun.toggle", "u_rx.g_capture*", "u_rx.capture_count*", "u_rx.cfg_update_ack_wr", "u_tx.cfg_update_ack_rd"]
reason = "status levels, event toggles and acknowledges leave the block for the register file, which synchronizes them or reads the capture words only after capture done"
