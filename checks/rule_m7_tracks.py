import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckError, layout_parser, load_def, patches, run, special_shapes, wire_shapes  # noqa: E402

LAYER = "M7"
RESERVED_STEP = 4
LISTED = 50

# The block's M7 grid as its floorplan makes it. The chip counts each placed block's reserved tracks on
# this grid, so the block's own DEF must have exactly this grid, or the two could drift apart.
BLOCK_TRACK_OFFSET = 0.016    # um from the block's origin
BLOCK_TRACK_STEP = 0.064      # um


def track_grid(block, tech):
    """Origin, count and step of the DEF's one vertical M7 track statement."""
    grid = block.findTrackGrid(tech.findLayer(LAYER))
    if grid is None or grid.getNumGridPatternsX() != 1:
        raise CheckError(f"the DEF needs exactly one TRACKS X statement on {LAYER}")
    return grid.getGridPatternX(0)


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


def layer_shapes(block, def_path, skipped):
    """Every M7 shape of the DEF except those of the instances in skipped, as (owner, kind, box),
    and the count of routing and pin shapes by kind."""
    found = []
    seen = Counter()

    def keep(owner, kind, layer, x_min, y_min, x_max, y_max, *rest):
        if layer == LAYER:
            found.append((owner, kind, (x_min, y_min, x_max, y_max)))

    # NETS
    patch_shapes = patches(def_path)
    for net in block.getNets():
        name = net.getName()
        net_patches = patch_shapes.get(name.replace("\\", ""), [])
        for shape in list(wire_shapes(net)) + list(special_shapes(net)) + net_patches:
            seen[shape[0]] += shape[1] == LAYER
            keep(name, *shape)

    # PINS, FILL AND CELLS
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    layer = box.getTechLayer().getName()
                    seen["pin"] += layer == LAYER
                    keep(bterm.getName(), "pin", layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        box = fill.getRect()
        keep("fill", "fill", fill.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    masters_on_layer = {}
    for inst in block.getInsts():
        if inst.getName() in skipped:
            continue
        master = inst.getMaster()
        if master.getName() not in masters_on_layer:
            boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            boxes += list(master.getObstructions())
            masters_on_layer[master.getName()] = [box for box in boxes
                                                  if box.getTechLayer() is not None
                                                  and box.getTechLayer().getName() == LAYER]
        for box in masters_on_layer[master.getName()]:
            found.append((inst.getName(), "cell shape", placed_box(inst, box)))
    return found, seen


def block_rule(block, tech, shapes):
    """The block's own DEF: no M7 shape may overlap a reserved track."""
    dbu = block.getDbUnitsPerMicron()
    origin, count, step = track_grid(block, tech)
    if (origin - block.getDieArea().xMin(), step) != (round(BLOCK_TRACK_OFFSET * dbu), round(BLOCK_TRACK_STEP * dbu)):
        raise CheckError(f"the {LAYER} tracks start {(origin - block.getDieArea().xMin()) / dbu:.3f} um from the "
                         f"die's edge every {step / dbu:.3f} um, not on the grid that the chip assumes")
    half_width = tech.findLayer(LAYER).getWidth() // 2
    pitch = RESERVED_STEP * step
    last = (count - 1) // RESERVED_STEP

    violations = []
    for owner, kind, (x_min, y_min, x_max, y_max) in shapes:
        k = min(max((x_max + half_width - origin - 1) // pitch, 0), last)
        centre = origin + k * pitch
        if centre - half_width < x_max and centre + half_width > x_min:
            violations.append((kind, f"{owner}: {kind} on the track at x {centre / dbu:.3f} um, "
                                     f"y {y_min / dbu:.3f} to {y_max / dbu:.3f} um"))
    details = [f"reserved {LAYER} tracks: {last + 1}, from x {origin / dbu:.3f} um every {pitch / dbu:.3f} um, "
               f"band {2 * half_width / dbu:.3f} um"]
    return violations, f"shapes on reserved {LAYER} tracks", details


def chip_rule(block, tech, shapes, instances):
    """A chip DEF: over each placed hard block, chip M7 shapes keep to the block's reserved tracks or meet
    one of its M7 pins, and the reserved tracks lie on the chip's own M7 grid."""
    dbu = block.getDbUnitsPerMicron()
    chip_origin, chip_count, chip_step = track_grid(block, tech)
    half_width = tech.findLayer(LAYER).getWidth() // 2
    offset = round(BLOCK_TRACK_OFFSET * dbu)
    pitch = RESERVED_STEP * round(BLOCK_TRACK_STEP * dbu)

    violations = []
    details = []
    allowed = Counter()
    for inst in instances:
        name = inst.getName()
        master = inst.getMaster()
        width = master.getWidth()
        mirrored = inst.getOrient() in ("MY", "R180")
        left = inst.getBBox().xMin()
        if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
            violations.append(("placement", f"{name}: turned {inst.getOrient()}, so its reserved tracks "
                                            f"do not run along {LAYER}"))
            continue

        # TRACKS AND OUTLINE
        local = [offset + k * pitch for k in range((width - offset) // pitch + 1)]
        centres = sorted(left + width - x if mirrored else left + x for x in local)
        off_grid = [x for x in centres if (x - chip_origin) % chip_step
                    or not chip_origin <= x <= chip_origin + (chip_count - 1) * chip_step]
        if off_grid:
            violations.append(("placement", f"{name}: {len(off_grid)} of its reserved tracks off the chip's "
                                            f"{LAYER} grid, the first at x {off_grid[0] / dbu:.3f} um"))
        outline = [placed_box(inst, box) for box in master.getObstructions()
                   if box.getTechLayer() is not None and box.getTechLayer().getType() == "OVERLAP"]
        outline_source = f"{len(outline)} OVERLAP boxes" if outline else "the bounding box"
        box = inst.getBBox()
        outline = outline or [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        pins = [placed_box(inst, box) for mterm in master.getMTerms() for mpin in mterm.getMPins()
                for box in mpin.getGeometry() if box.getTechLayer() is not None
                and box.getTechLayer().getName() == LAYER]
        details.append(f"{name} ({master.getName()}, {inst.getOrient()} at {left / dbu:.3f}, "
                       f"{box.yMin() / dbu:.3f} um): {len(centres)} reserved {LAYER} tracks from x "
                       f"{centres[0] / dbu:.3f} um every {pitch / dbu:.3f} um, outline from {outline_source}")

        # CHIP SHAPES OVER THE BLOCK
        def allowance(x0, y0, x1, y1):
            start, end = (left + width - x1, left + width - x0) if mirrored else (x0 - left, x1 - left)
            centre = offset + round((start + end - 2 * offset) / (2 * pitch)) * pitch
            if centre - half_width <= start and end <= centre + half_width and 0 <= centre < width:
                return "on a reserved track"
            if any(px0 <= x0 and x1 <= px1 and py0 <= y0 and y1 <= py1 for px0, py0, px1, py1 in pins):
                return f"at a pin of {master.getName()}"
            return None

        for owner, kind, (x_min, y_min, x_max, y_max) in shapes:
            parts = [(max(x_min, ox0), max(y_min, oy0), min(x_max, ox1), min(y_max, oy1))
                     for ox0, oy0, ox1, oy1 in outline]
            parts = [part for part in parts if part[0] < part[2] and part[1] < part[3]]
            found = [(allowance(*part), part) for part in parts]
            bad = [part for where, part in found if where is None]
            if bad:
                x0, y0, x1, y1 = bad[0]
                violations.append((kind, f"{owner}: {kind} over {name} off its reserved tracks, x {x0 / dbu:.3f} "
                                         f"to {x1 / dbu:.3f} um, y {y0 / dbu:.3f} to {y1 / dbu:.3f} um"))
            elif found:
                allowed[found[0][0]] += 1
    details.append(f"chip {LAYER} shapes over the blocks: " + (", ".join(
        f"{count} {where}" for where, count in sorted(allowed.items())) or "none") + " allowed")
    names = ", ".join(sorted({inst.getMaster().getName() for inst in instances}))
    return violations, f"violations of the reserved {LAYER} tracks of {names} ({len(instances)} placed)", details


def body(arguments):
    tech, block = load_def(arguments.def_path, arguments.lef)
    db_tech = tech.getDB().getTech()
    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() in arguments.block]
    if arguments.block and not instances:
        raise CheckError(f"no instance of {', '.join(arguments.block)}")
    for inst in instances:
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            raise CheckError(f"{inst.getName()} is not placed")
    shapes, seen = layer_shapes(block, arguments.def_path, {inst.getName() for inst in instances})
    if sum(seen.values()) == 0:
        raise CheckError(f"no {LAYER} shape at all: is the DEF routed?")
    if arguments.block:
        violations, what, details = chip_rule(block, db_tech, shapes, instances)
    else:
        violations, what, details = block_rule(block, db_tech, shapes)

    details.append(f"{LAYER} shapes seen: " + ", ".join(f"{count} {kind}" for kind, count in sorted(seen.items())))
    details += [line for _, line in violations[:LISTED]]
    if len(violations) > LISTED:
        details.append(f"... {len(violations) - LISTED} more")
    by_kind = Counter(kind for kind, _ in violations)
    figure = f"{len(violations)} {what}" + (
        " (" + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())) + ")" if violations else "")
    return not violations, figure, details


parser = layout_parser("rule_m7_tracks")
parser.add_argument("--block", action="append", default=[], metavar="MACRO",
                    help="a hard block with reserved M7 tracks, for a chip DEF (repeatable)")
run("rule_m7_tracks", body, parser)
