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

# Outline fixed at RTL freeze: 274.158 x 210.87 um bounding box of the L (52% utilization of the L core).
[[goal]]
figure = "die_area_um2"
min = 57811.0
max = 57812.0
