include = "signoff/hkc.limits.toml"
name = "hkc_delete"
design = "eco/hkc_delete.json"
patience = 3

# The AXI clock is the core clock divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "s_axi_aclk"]]

# Release 1.1: release 1.0 with DELETE requests, made by a functional ECO on release 1.0's routed layout.
[vars]
layout = "build/hkc_delete"
release = "build/hkc"

[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ECO
# The ECO starts from release 1.0's routed database before fill, and the final stage of release 1.0 then
# fills the rows again. Only the decode gates that the new function leaves without a load are removed.
# The five removed cells are the top of the read-data multiplexer of bit 4, which the patch rebuilds for
# the new ID constant. Fill is not listed: the start has none, and the final stage fills the rows anew.
[frozen]
start = "$release/5_2_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_067063_", "_067064_", "_067065_", "_067066_", "_067067_"]
reason = "release 1.1 changes the op decodes and the ID constant, and the ID bit 4 multiplexer is rebuilt"

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "setup_slack_ns"
min = 0.0465

[[goal]]
figure = "hold_slack_ns"
min = 0.0051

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
# The committed views of release 1.1 must equal those that make builds from the ECO's final layout.
[[rebuilt]]
committed = "views/release-1.1/hkc.lef"
built = "$layout/views/hkc.lef"

[[rebuilt]]
committed = "views/release-1.1/hkc_slow.lib"
built = "$layout/views/hkc_slow.lib"

[[rebuilt]]
committed = "views/release-1.1/hkc_typical.lib"
built = "$layout/views/hkc_typical.lib"

[[rebuilt]]
committed = "views/release-1.1/hkc_fast.lib"
built = "$layout/views/hkc_fast.lib"

[[rebuilt]]
committed = "views/release-1.1/hkc_func.sdc"
built = "$layout/views/hkc_func.sdc"

[[rebuilt]]
committed = "views/release-1.1/hkc_shift.sdc"
built = "$layout/views/hkc_shift.sdc"
