include = "signoff/hkc_lp.limits.toml"
name = "hkc_lp_reset"
design = "lp/hkc_lp_reset.json"
patience = 3

# The AXI clock is the core clock divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "s_axi_aclk"]]

# Release 1.4 as it ships: the AXI slave's core reset term made in metal on the final database of release
# 1.4's layout (signoff/hkc_lp.toml), with two of its spare gates.
[vars]
layout = "build/hkc_lp_reset"
release = "build/hkc_lp"

[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Only wires and vias from M1 to M7 change: every cell of release 1.4's layout, fill and taps included,
# keeps its master and place, and the grid above M7 keeps every shape. That layout keeps release 1.1's
# die, notch, pins and pin order.
[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on the base layers, die, pins and power grid of release 1.4's layout"

# GOALS OF THE CHANGE
# No cell added, removed, moved or resized, at most twice the 6 nets that eco/axi_core_reset.change
# touches rerouted, and release 1.4's layout's slack less 10 ps (setup, SS, +38.9 ps) and 2 ps (hold,
# FF, +9.8 ps).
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
max = 12

[[goal]]
figure = "setup_slack_ns"
min = 0.0289

[[goal]]
figure = "hold_slack_ns"
min = 0.0078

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
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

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
# The abstract is release 1.1's file, so that the part takes release 1.1's place unchanged; the timing
# views are the changed layout's own, and these are the release's hand-off views.
[[rebuilt]]
committed = "views/release-1.1/hkc.lef"
built = "$layout/views/hkc.lef"

[[rebuilt]]
committed = "views/release-1.4/hkc_slow.lib"
built = "$layout/views/hkc_slow.lib"

[[rebuilt]]
committed = "views/release-1.4/hkc_typical.lib"
built = "$layout/views/hkc_typical.lib"

[[rebuilt]]
committed = "views/release-1.4/hkc_fast.lib"
built = "$layout/views/hkc_fast.lib"

[[rebuilt]]
committed = "views/release-1.4/hkc_func.sdc"
built = "$layout/views/hkc_func.sdc"

[[rebuilt]]
committed = "views/release-1.4/hkc_shift.sdc"
built = "$layout/views/hkc_shift.sdc"
