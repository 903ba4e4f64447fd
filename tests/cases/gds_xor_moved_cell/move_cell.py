#!/usr/bin/env python3
# Bad input for the GDS XOR: the layout with one standard cell of the top moved, which must fail it.
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--index", type=int, default=1000,
                    help="which of the logic cells to move, counted row by row from the lower left")
parser.add_argument("--shift", type=float, default=0.054, help="move to the east in um, one site if not given")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
top = layout.top_cell()

# LOGIC CELLS
# Fill, tap and decap cells are left out, so that the moved cell holds transistors.
logic = re.compile(r"_ASAP7_75t_")
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
instances = [instance for instance in top.each_inst()
             if logic.search(instance.cell.name) and not physical.match(instance.cell.name)]
if len(instances) <= options.index:
    sys.exit(f"{options.gds} has only {len(instances)} logic cells in its top")
instances.sort(key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
instance = instances[options.index]

# Instance names come from the DEF as a property of each instance.
name = "unnamed"
if instance.has_prop_id():
    values = [value for _, value in layout.properties(instance.prop_id) if isinstance(value, str)]
    name = values[0] if values else name

# MOVE
before = instance.dtrans.disp
instance.transform(db.DTrans(options.shift, 0.0))
layers = [f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in layout.layer_indexes()
          if not instance.cell.bbox_per_layer(index).empty()]
layout.write(options.output)

print(f"moved {name} ({instance.cell.name}) from ({before.x:.3f}, {before.y:.3f}) by {options.shift:g} um east")
print(f"layers: {' '.join(layers)}")
