include = "signoff/hkc_fast.limits.toml"
name = "hkc_fast_drop"
design = "eco/hkc_fast_drop.json"
patience = 3

# The AXI clock is the core clock divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "s_axi_aclk"]]

# Release 1.3: STATUS.REPORT_DROPPED and a new ID on release 1.2's layout, in metal alone.
[vars]
layout = "build/hkc_fast_drop"
release = "build/hkc_fast"

[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Only wires and vias from M1 to M7 change: every cell of release 1.2, fill and taps included, keeps its
# master and place, and the grid above M7 keeps every shape.
[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on release 1.2's base layers, die, pins and power grid"

# GOALS OF THE CHANGE
# Fixed before the first layout run: no cell added, removed, moved or resized, at most twice the nets
# that the netlist change touches rerouted, and release 1.2's slack less 10 ps (setup, SS) and 2 ps
# (hold, FF).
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

[[goal]]
figure = "nets_rerouted"
max = 74

[[goal]]
figure = "setup_slack_ns"
min = 0.0198

[[goal]]
figure = "hold_slack_ns"
min = 0.0049

# PORTS
# Budgets for the ports that the specification leaves to the block: the core reset gets the request's,
# and the idle scan ports half a core period in functional mode.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at aligned addresses, and the interface ignores address bits 1:0"

# SRAM MODELS
# The kit's models write by OR and the register file's has the wrong ports.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hkc_func.sdc"]
vars = { CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/hkc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

# POWER
[power]
workload = "test=workload"
mode = "func"

# HAND-OFF VIEWS
# The committed views of release 1.3 must equal those that make builds from its final layout.
# The LEF abstract is release 1.2's file, since no pin or obstruction changes.
[[rebuilt]]
committed = "views/release-1.2/hkc.lef"
built = "$layout/views/hkc.lef"

[[rebuilt]]
committed = "views/release-1.3/hkc_slow.lib"
built = "$layout/views/hkc_slow.lib"

[[rebuilt]]
committed = "views/release-1.3/hkc_typical.lib"
built = "$layout/views/hkc_typical.lib"

[[rebuilt]]
committed = "views/release-1.3/hkc_fast.lib"
built = "$layout/views/hkc_fast.lib"

[[rebuilt]]
committed = "views/release-1.3/hkc_func.sdc"
built = "$layout/views/hkc_func.sdc"

[[rebuilt]]
committed = "views/release-1.3/hkc_shift.sdc"
built = "$layout/views/hkc_shift.sdc"
