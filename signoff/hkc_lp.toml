include = "signoff/hkc_lp.limits.toml"
name = "hkc_lp"
design = "lp/hkc_lp.json"
patience = 3

# The AXI clock is the core clock divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "s_axi_aclk"]]

# Release 1.4: release 1.3's function at 1.0625 GHz with clock gates on seldom-loaded registers and on
# every SRAM clock pin, laid out anew on release 1.1's die and pins. The AXI slave's core reset term is made
# in metal on this layout's final database and signed off by signoff/hkc_lp_reset.toml.
[vars]
layout = "build/hkc_lp"
release = "build/hkc_delete"

[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The part drops into release 1.1's place on the chip: same die, notch, pins and pin order.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the product grade keeps release 1.1's die, notch, pins and pin order"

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
# views are the layout's own.
[[rebuilt]]
committed = "views/release-1.1/hkc.lef"
built = "$layout/views/hkc.lef"

[[rebuilt]]
committed = "views/release-1.4-layout/hkc_slow.lib"
built = "$layout/views/hkc_slow.lib"

[[rebuilt]]
committed = "views/release-1.4-layout/hkc_typical.lib"
built = "$layout/views/hkc_typical.lib"

[[rebuilt]]
committed = "views/release-1.4-layout/hkc_fast.lib"
built = "$layout/views/hkc_fast.lib"

[[rebuilt]]
committed = "views/release-1.4-layout/hkc_func.sdc"
built = "$layout/views/hkc_func.sdc"

[[rebuilt]]
committed = "views/release-1.4-layout/hkc_shift.sdc"
built = "$layout/views/hkc_shift.sdc"
