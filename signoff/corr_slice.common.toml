# Ports, macros, scan and crossings of release 1.0 (corr_slice.toml), revision 2
# (corr_slice_rev2.toml), the 1.2 GHz grade (corr_slice_fast.toml) and the low-power part
# (corr_slice_lp.toml)

# CLOCK, RESET AND SELECT PINS
# These pins come from the same buffers as the data pins.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "mode_sel"
driver = "BUFx2_ASAP7_75t_R"

# SHIFT PORTS
# While the chains shift, the tester drives and strobes the functional pins on clk_scan with
# the scan ports' budget.
[[timing.port]]
name = "smp_*"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lag_ready"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lag_*"
modes = ["SHIFT"]
output_ns = [0.0, 4.0]
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, mode_test = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are put in after the floorplan, and the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field reaches above bit 15, and writes to unused bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a cycle where it passes from one clock tree to the other"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.commit_request*"]
reason = "commit request, a level on clk_cfg taken by a two-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.commit_ack*"]
reason = "commit acknowledge, a level on clk_core taken by a two-stage synchronizer on clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["mode_sel"]
reason = "asynchronous source select pin, taken by two-stage synchronizers on clk_core, clk_a and clk_b"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_enable_a.u_flop", "u_clock_mux.u_enable_b.u_flop"]
reason = "clock mux enables, each taken by a two-stage synchronizer on the other source, and the clk_b enable on clk_core as the source in use"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["PLAYBACK", "REALTIME"]
reason = "asynchronous resets, released through two-stage reset synchronizers on clk_core, clk_a, clk_b and clk_cfg"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["SHIFT"]
reason = "asynchronous resets, released through the same synchronizers, with the clk_cfg one on clk_scan"
