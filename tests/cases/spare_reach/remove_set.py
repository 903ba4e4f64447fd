#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("output")
parser.add_argument("--near", type=float, nargs=2, default=(88.0, 204.0), metavar=("X", "Y"),
                    help="remove the set whose tie cell is nearest this point in um, by default the channel "
                         "between the value SRAMs of way 0 and way 1, stripe 0")
parser.add_argument("--all", action="store_true", help="remove every spare set")
options = parser.parse_args()

text = open(options.def_path).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
ties = {int(match.group(1)): (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
        for match in re.finditer(r"^\s*- spare_(\d+)_tie \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
if not ties:
    sys.exit(f"no spare sets in {options.def_path}")
if options.all:
    removed = sorted(ties)
else:
    removed = [min(ties, key=lambda number: math.dist(ties[number], options.near))]
names = "|".join(str(number) for number in removed)

# COMPONENTS
# Each cell is one line. The tie net goes too, with its routing, and both section counts follow.
cells = re.compile(rf"^\s*- spare_(?:{names})_\w+ [^\n]*;\n", re.M)
text, cell_count = cells.subn("", text)
nets = re.compile(rf"^\s*- spare_(?:{names})_low\b.*?;\n", re.M | re.S)
text, net_count = nets.subn("", text)
if cell_count == 0 or net_count != len(removed):
    sys.exit(f"found {cell_count} cells and {net_count} tie nets of sets {names}")

# Pins of the removed cells on other nets, where a change has put spare gates to use.
pins = re.compile(rf" \( spare_(?:{names})_\w+ \w+ \)")
text = pins.sub("", text)


def recount(section, change, text):
    found = re.search(rf"^{section} (\d+) ;", text, re.M)
    return text[:found.start(1)] + str(int(found.group(1)) - change) + text[found.end(1):]


text = recount("COMPONENTS", cell_count, text)
text = recount("NETS", net_count, text)
open(options.output, "w").write(text)
if options.all:
    print(f"removed all {len(removed)} spare sets, {cell_count} cells")
else:
    x, y = ties[removed[0]]
    print(f"removed set {removed[0]} (tie at {x:.1f}, {y:.1f}), {cell_count} cells")
