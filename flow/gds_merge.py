"""Streams the final DEF to GDS with the cells' own layouts, in KLayout:
klayout -b -r flow/gds_merge.py -rd def_file=DEF -rd gds_file=OUT -rd platform_dir=DIR"""
import re
import sys

import pya

# SETTINGS
# The technology file gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are
# named here in full, or the vias would be lost with only a warning.
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeregfile_128x64.lef"]
cell_layouts = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds"]

# A layout with SLVT cells reads their library too.
with open(def_file) as design:
    if "_ASAP7_75t_SL " in design.read():
        lefs.insert(3, "asap7sc7p5t_28_SL_1x_220121a.lef")
        cell_layouts.append("asap7sc7p5t_28_SL_220121a.gds")

# The SRAMs of the kit have no layout and stay as their LEF abstracts.
allowed_empty = re.compile(r"^(fakeram_256x128|fakeregfile_128x64)$")

technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform_dir}/lef/{name}" for name in lefs]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
# Each library cell takes the place of the abstract that the DEF reader made of it.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_layouts:
    layout.read(f"{platform_dir}/gds/{name}", merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in masters
               if layout.cell(name) is not None and layout.cell(name).is_empty()
               and not allowed_empty.match(name) and not name.startswith("VIA"))
missing = sorted(name for name in masters if layout.cell(name) is None)
if empty or missing:
    print(f"cells without a layout: {', '.join(empty + missing)}")
    sys.exit(1)

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(masters)} masters, dbu {layout.dbu}")
