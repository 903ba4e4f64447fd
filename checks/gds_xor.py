#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.tl as tl

# LAYER CLASSES
# Metal and via layers from M1 up make the back end. V0, the contact from the local interconnect to M1, is
# drawn inside the cells like every other layer of the kit below M1, or marks the outline, and a change on
# any of them is not metal-only.
BACK_END = re.compile(r"^(M\d+|V[1-9]\d*)$", re.I)
FRONT_END = {"V0", "WELL", "FIN", "P_SUB", "GATE", "DUMMY", "GCUT", "ACTIVE", "NSELECT", "PSELECT", "LIG", "LISD",
             "SDT", "LVT", "SLVT", "SRAMVT", "SRAMDRC", "BOUNDARY", "TEXT", "COMP", "DIEAREA", "DIE AREA"}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class InputError(Exception):
    pass


def platform_folder(given):
    if given:
        return given
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise InputError("no layer map: give --platform, or set PLATFORM_DIR or FLOW_HOME")


def parse_source(text):
    found = re.match(r"^\s*(\d+)/(\d+)", text)
    return (int(found.group(1)), int(found.group(2))) if found else None


def read_layer_map(platform):
    """(layer, datatype) to (display name, base name), from the layer properties and then the LEF/DEF map."""
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = parse_source(entry.findtext("source") or "")
            # Names read as "19 / 0 M1 drawing 19/0@1"; the numbers on either side are dropped.
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "")
            name = re.sub(r"\s*\d+/\d+(@\d+)?\s*$", "", name).strip()
            if source is None or not name:
                continue
            words = name.split()
            base = " ".join(words[:-1]) if len(words) > 1 and words[-1].lower() in PURPOSES else name
            names.setdefault(source, (name, base))
        mapping = " ".join(entry.text or "" for entry in ElementTree.parse(technology).getroot().iter("layer-map"))
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the kit's layer map: {error}")
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names.setdefault((int(layer), int(datatype)), (name.replace(".", " "), name.split(".")[0]))
    if not names:
        raise InputError(f"no layers named in {properties} or {technology}")
    return names


def classify(base):
    if BACK_END.match(base):
        return "back-end"
    if base.upper() in FRONT_END:
        return "front-end"
    return None


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells ({', '.join(c.name for c in tops)}), give --top")
        top = tops[0]
    return layout, top


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def cells_under(top):
    layout = top.layout()
    return {layout.cell(index).name: layout.cell(index) for index in list(top.called_cells()) + [top.cell_index()]}


def front_end_content(cell, indexes, classes):
    return any(classes[key] == "front-end" and not cell.bbox_per_layer(index).empty()
               for key, index in indexes.items() if key in classes)


def xor_layers(reference, revised, keys, tile_um, threads):
    """Tiled XOR of every layer. Gives the differing polygons (counted once per tile that they reach), their
    area in um2, and the labels whose place differs."""
    (layout_a, top_a), (layout_b, top_b) = reference, revised
    indexes_a, indexes_b = layer_indexes(layout_a), layer_indexes(layout_b)
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads

    # The processor keeps no reference to its inputs, so the label collections are held here.
    labels = []
    sums = {}
    script = []
    for number, key in enumerate(keys):
        for side, layout, top, indexes in (("a", layout_a, top_a, indexes_a), ("b", layout_b, top_b, indexes_b)):
            if key in indexes:
                processor.input(f"{side}{number}", layout, top.cell_index(), indexes[key])
                labels.append(db.Texts(top.begin_shapes_rec(indexes[key])))
            else:
                processor.input(f"{side}{number}", db.Region())
                labels.append(db.Texts())
            processor.input(f"t{side}{number}", labels[-1])
        sums[key] = (tl.Value(0.0), tl.Value(0.0), tl.Value(0.0))
        for channel, value in zip(("count", "area", "labels"), sums[key]):
            processor.output(f"{channel}{number}", value)
        script.append(f"var x{number} = a{number} ^ b{number}; "
                      f"var y{number} = ta{number}.polygons(1) ^ tb{number}.polygons(1); "
                      f"_tile ? (x{number} = x{number} & _tile) : 0; _tile ? (y{number} = y{number} & _tile) : 0; "
                      f"_output(count{number}, x{number}.count); _output(area{number}, x{number}.area); "
                      f"_output(labels{number}, y{number}.count)")
    # A layout that fits in one tile is processed untiled, with no tile region to clip to.
    processor.queue("; ".join(script))
    processor.execute("GDS XOR")

    dbu2 = processor.dbu * processor.dbu
    return {key: (int(count.value), area.value * dbu2, int(labels.value))
            for key, (count, area, labels) in sums.items()}


def compare(options):
    started = time.time()
    lines = []
    names = read_layer_map(platform_folder(options.platform))

    reference = read_gds(options.reference, options.top)
    revised = read_gds(options.revised, options.top)
    (layout_a, top_a), (layout_b, top_b) = reference, revised
    lines.append(f"reference {options.reference} (top {top_a.name}, dbu {layout_a.dbu})")
    lines.append(f"revised   {options.revised} (top {top_b.name}, dbu {layout_b.dbu})")
    if layout_a.dbu != layout_b.dbu:
        raise InputError(f"the database units differ: {layout_a.dbu} and {layout_b.dbu} um")

    # LAYERS AND THEIR CLASSES
    indexes_a, indexes_b = layer_indexes(layout_a), layer_indexes(layout_b)
    keys = sorted(set(indexes_a) | set(indexes_b))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    unclassed = [f"{names[key][0]} ({key[0]}/{key[1]})" for key in keys
                 if key in names and classify(names[key][1]) is None]
    if unknown or unclassed:
        problems = []
        if unknown:
            problems.append(f"layers not in the kit's map: {', '.join(unknown)}")
        if unclassed:
            problems.append(f"layers without a class: {', '.join(unclassed)}")
        raise InputError("; ".join(problems))
    classes = {key: classify(names[key][1]) for key in keys}

    # XOR
    results = xor_layers(reference, revised, keys, options.tile, options.threads)
    header = f"{'layer':<8} {'name':<16} {'class':<10} {'polygons':>9} {'area um2':>12} {'labels':>8}  result"
    lines += ["", header, "-" * len(header)]
    changed = []
    for key in keys:
        count, area, labels = results[key]
        differs = count > 0 or area > 0 or labels > 0
        if differs:
            changed.append(key)
        lines.append(f"{key[0]}/{key[1]:<{7 - len(str(key[0]))}} {names[key][0]:<16} {classes[key]:<10} "
                     f"{count:>9} {area:>12.4f} {labels:>8}  {'changed' if differs else 'same'}")

    # CELL MASTERS
    # A master that only one side uses is a front-end change where it holds shapes on a front-end layer.
    # Generated via cells hold metal and vias alone.
    cells_a, cells_b = cells_under(top_a), cells_under(top_b)
    only_a = sorted(set(cells_a) - set(cells_b) - {top_a.name})
    only_b = sorted(set(cells_b) - set(cells_a) - {top_b.name})
    front_end_cells = [name for name in only_a if front_end_content(cells_a[name], indexes_a, classes)]
    front_end_cells += [name for name in only_b if front_end_content(cells_b[name], indexes_b, classes)]
    lines.append("")
    if only_a or only_b:
        lines.append(f"cells only in the reference ({len(only_a)}): {' '.join(only_a) or 'none'}")
        lines.append(f"cells only in the revised layout ({len(only_b)}): {' '.join(only_b) or 'none'}")
    else:
        lines.append(f"cell names: the same {len(cells_a)} cells on both sides")

    memory_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    lines.append(f"run: {time.time() - started:.1f} s, peak memory {memory_gb:.2f} GB, "
                 f"{options.threads} threads, tiles of {options.tile:g} um")

    # VERDICT
    masks = []
    for key in changed:
        if names[key][1] not in masks:
            masks.append(names[key][1])
    front_end = [f"{names[key][0]} ({key[0]}/{key[1]})" for key in changed if classes[key] == "front-end"]
    if front_end or front_end_cells:
        verdict = f"GDS XOR FAIL: front-end layers changed: {', '.join(front_end) or 'none'}"
        if front_end_cells:
            verdict += f"; cell masters with front-end layers on one side only: {', '.join(front_end_cells)}"
        return lines, verdict, 1
    plural = "" if len(masks) == 1 else "s"
    verdict = f"GDS XOR PASS: {len(masks)} layer{plural} changed ({', '.join(masks) or 'none'}), no front-end layer"
    return lines, verdict, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("revised")
    parser.add_argument("--top", help="top cell, the single top cell of each file if not given")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--platform", help="the kit's platform folder with KLayout/asap7.lyp")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        report = open(options.report, "w") if options.report else None
    except OSError as error:
        print(f"GDS XOR ERROR: cannot write the report: {error}")
        return 2

    # Any fault of the reader or the XOR ends as an error, never as a pass or a plain fail.
    try:
        lines, verdict, status = compare(options)
    except InputError as error:
        lines, verdict, status = [], f"GDS XOR ERROR: {error}", 2
    except Exception as error:
        lines, verdict, status = [], f"GDS XOR ERROR: {type(error).__name__}: {error}", 2
    text = "\n".join(lines + [verdict]) + "\n"
    sys.stdout.write(text)
    if report:
        report.write(text)
        report.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
