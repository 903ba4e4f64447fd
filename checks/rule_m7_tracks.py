import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckError, load_def, patches, run, special_shapes, wire_shapes  # noqa: E402

LAYER = "M7"
RESERVED_STEP = 4
LISTED = 50


def reserved_tracks(block, tech):
    """Centre lines of tracks 0, 4, 8 and so on of the DEF's vertical M7 track statement."""
    layer = tech.findLayer(LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsX() != 1:
        raise CheckError(f"the DEF needs exactly one TRACKS X statement on {LAYER}")
    origin, count, step = grid.getGridPatternX(0)
    return origin, count, step, layer.getWidth() // 2


def placed_box(inst, box):
    """A master's box in the block, for the unrotated orientations that rows allow."""
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
    orient = inst.getOrient()
    x0, x1 = (width - box.xMax(), width - box.xMin()) if orient in ("MY", "R180") else (box.xMin(), box.xMax())
    y0, y1 = (height - box.yMax(), height - box.yMin()) if orient in ("MX", "R180") else (box.yMin(), box.yMax())
    if orient not in ("R0", "MY", "MX", "R180"):
        raise CheckError(f"{inst.getName()} is turned {orient}")
    return x + x0, y + y0, x + x1, y + y1


def body():
    tech, block = load_def(sys.argv[1])
    db_tech = tech.getDB().getTech()
    dbu = block.getDbUnitsPerMicron()
    origin, count, step, half_width = reserved_tracks(block, db_tech)
    pitch = RESERVED_STEP * step
    last = (count - 1) // RESERVED_STEP

    def track_hit(x_min, x_max):
        """Index of a reserved track whose band overlaps [x_min, x_max], or None."""
        k = (x_max + half_width - origin - 1) // pitch
        if k < 0 or k > last:
            k = min(max(k, 0), last)
        centre = origin + k * pitch
        if centre - half_width < x_max and centre + half_width > x_min:
            return k
        return None

    violations = []

    def judge(owner, kind, layer, x_min, y_min, x_max, y_max, *rest):
        if layer != LAYER:
            return
        k = track_hit(x_min, x_max)
        if k is not None:
            violations.append((owner, kind, (origin + k * pitch) / dbu, y_min / dbu, y_max / dbu))

    # NETS
    shapes = Counter()
    patch_shapes = patches(sys.argv[1])
    for net in block.getNets():
        name = net.getName()
        for shape in wire_shapes(net):
            shapes[shape[0]] += shape[1] == LAYER
            judge(name, *shape)
        for shape in special_shapes(net):
            shapes[shape[0]] += shape[1] == LAYER
            judge(name, *shape)
        for shape in patch_shapes.get(name.replace("\\", ""), ()):
            shapes["patch"] += shape[1] == LAYER
            judge(name, *shape)

    # PINS, FILL AND CELLS
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    layer = box.getTechLayer().getName()
                    shapes["pin"] += layer == LAYER
                    judge(bterm.getName(), "pin", layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        box = fill.getRect()
        judge("fill", "fill", fill.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    masters_on_layer = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters_on_layer:
            boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            boxes += list(master.getObstructions())
            masters_on_layer[master.getName()] = [box for box in boxes
                                                  if box.getTechLayer() is not None
                                                  and box.getTechLayer().getName() == LAYER]
        for box in masters_on_layer[master.getName()]:
            judge(inst.getName(), "cell shape", LAYER, *placed_box(inst, box))

    if sum(shapes.values()) == 0:
        raise CheckError(f"no {LAYER} shape at all: is the DEF routed?")
    details = [f"reserved {LAYER} tracks: {last + 1}, from x {origin / dbu:.3f} um every {pitch / dbu:.3f} um, "
               f"band {2 * half_width / dbu:.3f} um",
               f"{LAYER} shapes seen: " + ", ".join(f"{count} {kind}" for kind, count in sorted(shapes.items()))]
    by_kind = Counter(kind for _, kind, _, _, _ in violations)
    details += [f"{owner}: {kind} on the track at x {x:.3f} um, y {y0:.3f} to {y1:.3f} um"
                for owner, kind, x, y0, y1 in violations[:LISTED]]
    if len(violations) > LISTED:
        details.append(f"... {len(violations) - LISTED} more")
    figure = f"{len(violations)} shapes on reserved {LAYER} tracks" + (
        " (" + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())) + ")" if violations else "")
    return not violations, figure, details


if len(sys.argv) != 2:
    print("CHECK rule_m7_tracks FAIL cannot run: no DEF given")
    sys.exit(2)
run("rule_m7_tracks", body)
