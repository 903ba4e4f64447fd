include = "signoff/hkc_fast.limits.toml"
name = "hkc_fast"
design = "fast/hkc_fast.json"
patience = 3

# The AXI clock is the core clock divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "s_axi_aclk"]]

# Release 1.2: release 1.1's function at 1.25 GHz, laid out anew on release 1.1's outline and pins.
[vars]
layout = "build/hkc_fast"
release = "build/hkc_delete"

[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The chip swaps this layout for release 1.1's with no floorplan change.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade keeps release 1.1's die, notch, pins and pin order"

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
# The committed views of release 1.2 must equal those that make builds from the grade's final layout.
[[rebuilt]]
committed = "views/release-1.2/hkc.lef"
built = "$layout/views/hkc.lef"

[[rebuilt]]
committed = "views/release-1.2/hkc_slow.lib"
built = "$layout/views/hkc_slow.lib"

[[rebuilt]]
committed = "views/release-1.2/hkc_typical.lib"
built = "$layout/views/hkc_typical.lib"

[[rebuilt]]
committed = "views/release-1.2/hkc_fast.lib"
built = "$layout/views/hkc_fast.lib"

[[rebuilt]]
committed = "views/release-1.2/hkc_func.sdc"
built = "$layout/views/hkc_func.sdc"

[[rebuilt]]
committed = "views/release-1.2/hkc_shift.sdc"
built = "$layout/views/hkc_shift.sdc"
