#!/usr/bin/env python3
import os
import re
import sys

VARIANTS = {
    "good": "the block in R0 with its clock nets on M6 and M7 and a chip wire on a reserved track",
    "mirrored": "as good, with the block in MY and its origin moved onto the chip's grid",
    "clock_on_m3": "the net into the block's clk pin runs along M3",
    "m7_off_track": "the chip wire over the block one M7 track east of the reserved one",
    "no_padding": "an inverter abuts the right side of the scan flop",
    "off_grid": "the block half an M7 track east of the chip's grid",
}

DBU = 1000
MARGIN = 8640               # nm, a multiple of the M7 pitch and of the row height
ROW_HEIGHT = 270
SITE_WIDTH = 54
ROW_X = 1080
M7_OFFSET = 16              # the kit's M7 grid, for the chip and inside the block
M7_STEP = 64
RESERVED_PITCH = 4 * M7_STEP
CROSSING_TRACK = 500        # reserved track that the chip wire takes over the block
BOTTOM_ROWS = 1000          # rows below and above the block start off a multiple of the row height
TOP_ROWS_GAP = 490
ROWS = 27
SCAN_FLOP_SITES = 25        # SDFHx1, 1.35 um
INVERTER_SITES = 3          # INVx1, 0.162 um

block_lef, target, variant = sys.argv[1:4]
if variant not in VARIANTS:
    sys.exit(f"unknown variant {variant}, use one of: {', '.join(VARIANTS)}")
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
cell_lef = open(os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")).read()
abstract = open(block_lef).read()


# LEF GEOMETRY
def macro(text, name):
    start = text.index(f"MACRO {name}\n")
    return text[start:text.index(f"END {name}\n", start)]


def pin_rects(text, pin):
    start = text.index(f"PIN {pin}\n")
    numbers = r"\s+(-?[\d.]+)" * 4
    return [tuple(round(float(value) * DBU) for value in rect)
            for rect in re.findall(r"RECT" + numbers, text[start:text.index(f"END {pin}\n", start)])]


hkc = macro(abstract, "hkc")
width, height = (round(float(value) * DBU) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", hkc).groups())

# BLOCK PLACEMENT
# Track 0 of the block's grid lies M7_OFFSET from its origin, or from its east edge when mirrored. The
# origin is moved west until that track falls on the chip's M7 grid.
orient = "FN" if variant == "mirrored" else "N"
mirrored = orient == "FN"
block_x = MARGIN
first_track = block_x + (width - M7_OFFSET if mirrored else M7_OFFSET)
block_x -= (first_track - M7_OFFSET) % M7_STEP
if variant == "off_grid":
    block_x += M7_STEP // 2
block_y = MARGIN
die_width = 2 * MARGIN + width
die_height = 2 * MARGIN + height


def block_point(pin):
    x0, y0, x1, y1 = pin_rects(hkc, pin)[0]
    x = (width - (x0 + x1) // 2) if mirrored else (x0 + x1) // 2
    return block_x + x, block_y + (y0 + y1) // 2


def reserved_x(track):
    local = M7_OFFSET + track * RESERVED_PITCH
    return block_x + (width - local if mirrored else local)


# ROWS AND CELLS
rows = [(f"ROW_{i}", BOTTOM_ROWS + i * ROW_HEIGHT) for i in range(ROWS)]
rows += [(f"ROW_{ROWS + i}", block_y + height + TOP_ROWS_GAP + i * ROW_HEIGHT) for i in range(ROWS)]
sites = (die_width - 2 * ROW_X) // SITE_WIDTH
cells = {}


def place(name, master, row, site):
    cells[name] = (master, ROW_X + site * SITE_WIDTH, rows[row][1], "N" if row % 2 == 0 else "FS")


def pin_point(name, pin):
    """The middle of the tallest M1 shape of a cell pin, at the row's centre line."""
    master, x, y, _ = cells[name]
    x0, _, x1, _ = max(pin_rects(macro(cell_lef, master), pin), key=lambda rect: rect[3] - rect[1])
    return x + (x0 + x1) // 2, y + ROW_HEIGHT // 2


place("clkbuf_root", "BUFx4_ASAP7_75t_R", 4, 40)
place("clkbuf_hkc", "BUFx4_ASAP7_75t_R", 8, 600)
place("clkbuf_axi", "BUFx4_ASAP7_75t_R", 12, 2600)
place("clkbuf_leaf", "BUFx4_ASAP7_75t_R", 16, 300)
place("chip_flop", "DFFHQNx1_ASAP7_75t_R", 18, 300)

# The scan flop has exactly one free site on each side. The inverter in the row above touches its right
# edge at the corner and is not a neighbour.
scan_site = 400
scan_end = scan_site + SCAN_FLOP_SITES
place("chip_scan_flop", "SDFHx1_ASAP7_75t_R", 20, scan_site)
place("pad_left", "INVx1_ASAP7_75t_R", 20, scan_site - 1 - INVERTER_SITES)
place("pad_right", "INVx1_ASAP7_75t_R", 20, scan_end if variant == "no_padding" else scan_end + 1)
place("above_right", "INVx1_ASAP7_75t_R", 21, scan_end)
place("cross_driver", "BUFx2_ASAP7_75t_R", 24, 1500)
place("cross_load", "BUFx2_ASAP7_75t_R", ROWS + 10, 1500)


# ROUTES
def stack(x, y, low, high):
    return [f"M{layer} ( {x} {y} ) VIA{layer}{layer + 1}" for layer in range(low, high)]


def stack_down(x, y, high, low):
    return [f"M{layer} ( {x} {y} ) VIA{layer - 1}{layer}" for layer in range(high, low, -1)]


def up_to_m7(start, target, layer=6):
    """From an M1 pin up the via stack, along the given layer and up M7 to a point on M7."""
    (x, y), (target_x, target_y) = start, target
    return (stack(x, y, 1, layer) + [f"M{layer} ( {x} {y} ) ( {target_x} * )"] + stack(target_x, y, layer, 7)
            + [f"M7 ( {target_x} {y} ) ( * {target_y} )"])


def between_pins(start, end, column):
    """Two M1 pins joined on M6 in their rows and on M7 along a column between the rows."""
    (x0, y0), (x1, y1) = start, end
    return (stack(x0, y0, 1, 6) + [f"M6 ( {x0} {y0} ) ( {column} * ) VIA67", f"M7 ( {column} {y0} ) ( * {y1} )",
                                   f"M7 ( {column} {y1} ) VIA67", f"M6 ( {column} {y1} ) ( {x1} * )"]
            + stack_down(x1, y1, 6, 1))


def chip_track(x):
    return x - (x - M7_OFFSET) % M7_STEP


port_x = chip_track(4000)
root_out = pin_point("clkbuf_root", "Y")
crossing_x = reserved_x(CROSSING_TRACK) + (M7_STEP if variant == "m7_off_track" else 0)
nets = {
    "clk": ([("PIN", "clk"), ("clkbuf_root", "A")], up_to_m7(pin_point("clkbuf_root", "A"), (port_x, 100))),
    "clk_trunk": ([("clkbuf_root", "Y"), ("clkbuf_hkc", "A"), ("clkbuf_axi", "A"), ("clkbuf_leaf", "A")],
                  [segment for load, column in (("clkbuf_hkc", 6000), ("clkbuf_axi", 7000), ("clkbuf_leaf", 8000))
                   for segment in between_pins(root_out, pin_point(load, "A"), chip_track(column))]),
    "clk_hkc": ([("clkbuf_hkc", "Y"), ("u_hkc", "clk")],
                up_to_m7(pin_point("clkbuf_hkc", "Y"), block_point("clk"), 3 if variant == "clock_on_m3" else 6)),
    "clk_axi": ([("clkbuf_axi", "Y"), ("u_hkc", "s_axi_aclk")],
                up_to_m7(pin_point("clkbuf_axi", "Y"), block_point("s_axi_aclk"))),
    "clk_leaf": ([("clkbuf_leaf", "Y"), ("chip_flop", "CLK"), ("chip_scan_flop", "CLK")], []),
    "cross_data": ([("cross_driver", "Y"), ("cross_load", "A")],
                   between_pins(pin_point("cross_driver", "Y"), pin_point("cross_load", "A"), crossing_x)),
}

# DEF
lines = [f"# Generated by tests/cases/chip_rules/make_chip.py ({variant}: {VARIANTS[variant]})",
         "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chip ;",
         f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;"]
lines += [f"ROW {name} asap7sc7p5t {ROW_X} {y} {'N' if i % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;"
          for i, (name, y) in enumerate(rows)]
lines.append(f"TRACKS X {M7_OFFSET} DO {(die_width - M7_OFFSET) // M7_STEP + 1} STEP {M7_STEP} LAYER M7 ;")
lines.append(f"COMPONENTS {len(cells) + 1} ;")
lines.append(f"- u_hkc hkc + FIXED ( {block_x} {block_y} ) {orient} ;")
lines += [f"- {name} {master} + PLACED ( {x} {y} ) {row_orient} ;"
          for name, (master, x, y, row_orient) in cells.items()]
lines += ["END COMPONENTS", "PINS 1 ;",
          f"- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 0 ) ( 16 200 ) "
          f"+ PLACED ( {port_x} 0 ) N ;",
          "END PINS", f"NETS {len(nets)} ;"]
for name, (pins, route) in nets.items():
    lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins))
    if route:
        lines.append("  + ROUTED " + "\n    NEW ".join(route))
    lines.append(f"  + USE {'SIGNAL' if name == 'cross_data' else 'CLOCK'} ;")
lines += ["END NETS", "END DESIGN"]
with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{target}: {variant}, u_hkc {orient} at ({block_x}, {block_y}), chip wire over it at x {crossing_x}")
