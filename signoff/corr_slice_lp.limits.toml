kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_cfg"
modes = ["PLAYBACK"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["REALTIME"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_b"
modes = ["PLAYBACK"]
period_ns = 1.953125
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_a"
modes = ["REALTIME"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_scan"
modes = ["PLAYBACK"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_scan"
modes = ["REALTIME"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "*"
modes = ["PLAYBACK"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["REALTIME"]
period_ns = 1.953125
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "*"
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "smp_*"
modes = ["PLAYBACK"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "smp_*"
modes = ["REALTIME"]
input_ns = [0.0, 0.780]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lag_ready"
modes = ["PLAYBACK"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lag_ready"
modes = ["REALTIME"]
input_ns = [0.0, 0.780]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lag_*"
modes = ["PLAYBACK"]
output_ns = [0.0, 0.450]
load_ff = 4.0

[[timing.port]]
name = "lag_*"
modes = ["REALTIME"]
output_ns = [0.0, 0.880]
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["PLAYBACK", "REALTIME"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["SHIFT"]
output_ns = [0.0, 4.0]
load_ff = 4.0

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }
workload = "test=workload,seed=1"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lags"
min = 64
max = 64

[[goal]]
figure = "bench_products_per_cycle"
min = 512

[[goal]]
figure = "products_per_lag_margin"
value = "bench_products_per_cycle - 8 * bench_lags"
min = 0

[[goal]]
figure = "die_area_um2"
min = 16670
max = 16671

[[goal]]
figure = "power_mw"
max = 68.0

[[goal]]
figure = "leakage_power_mw"
max = 0.97
