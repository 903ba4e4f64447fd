kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_reply_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_reply_latency_cycles"
max = 10

# One request every two cycles at 941 ps: 531 M requests/s
[[goal]]
figure = "throughput_mrps"
value = "1000.0 / (bench_reply_interval_cycles * period_ns)"
min = 531.0

# Standard cells at TT on the workload: release 1.1's 22.9 mW (126.5 mW less 103.6 mW in the SRAMs), less 10%
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 20.6

# Release 1.1's outline: 274.158 x 210.87 um bounding box of the L
[[goal]]
figure = "die_area_um2"
min = 57811.0
max = 57812.0
