kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power scaled from 1.0625 GHz to 1.25 GHz
[power.macro_mw]
fakeram_256x128 = 4.71
fakeregfile_128x64 = 2.94

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.6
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

# One request every two cycles at 800 ps: 625 M requests/s
[[goal]]
figure = "throughput_mrps"
value = "1000.0 / (bench_reply_interval_cycles * period_ns)"
min = 624.9

# Release 1.1's outline: 274.158 x 210.87 um bounding box of the L
[[goal]]
figure = "die_area_um2"
min = 57811.0
max = 57812.0
