"""Holds a placed DEF of hkc to the floorplan and scan targets; exits 0 only if every check passes."""
import os
import re
import sys

from openroad import Design, Tech

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
SIGNAL_TOP_LAYER = 7            # M7
SUPPLY_PIN_LAYER = "M9"
RESERVED_TRACK_STEP = 4         # every fourth M7 track
CLOCK_CHAINS = {"clk": set(range(15)), "s_axi_aclk": {15}}

# Macros by master and name pattern, with orientation and the part of the L they stand in.
SEP = r"[./]"
MACROS = [
    ("fakeram_256x128", rf"u_keystore{SEP}u_key_ram0{SEP}u_macro", "MY", "north"),
    ("fakeram_256x128", rf"u_keystore{SEP}u_key_ram1{SEP}u_macro", "R0", "north"),
] + [
    ("fakeram_256x128", rf"u_valstore{SEP}u_value_ram_w{way}_s{stripe}{SEP}u_macro", "MY" if way == 0 else "R0", "north")
    for stripe in range(4) for way in range(2)
] + [
    ("fakeregfile_128x64", rf"u_sketch{SEP}u_row_ram{row}{SEP}u_macro", "MY" if row % 2 == 0 else "R0", "south")
    for row in range(4)
]
NORTH_ORDER = ["key_ram0", "key_ram1"] + [f"w{way}_s{stripe}" for stripe in range(4) for way in range(2)]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(def_path):
    platform = os.environ["PLATFORM_DIR"]
    tech = Tech()
    for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "fakeram_256x128.lef", "fakeregfile_128x64.lef"]:
        tech.readLef(f"{platform}/lef/{lef}")
    design = Design(tech)
    design.readDef(def_path)
    return tech, design, design.getBlock()


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def outline(block):
    """The L's corners, and the inner corner of its notch."""
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    check(len(points) == 6 and len(xs) == 3 and len(ys) == 3, f"die is not an L: {points}")
    width, height = xs[-1], ys[-1]
    notch = (xs[1], ys[1])
    check((width, 0) not in points and notch in points, f"the notch is not at the lower right: {points}")
    return points, width, height, notch


def check_utilization(block, points, dbu):
    rows = block.getRows()
    if not check(rows, "no rows"):
        return
    margin = min(min(r.getBBox().xMin() for r in rows), min(r.getBBox().yMin() for r in rows))
    perimeter = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    # Inset of a rectilinear L by the core margin: five convex corners and one reflex corner.
    core_area = polygon_area(points) - perimeter * margin + 4 * margin * margin
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
                    if i.getMaster().getType() != "CORE_SPACER"
                    and (i.getMaster().getType() in ("CORE", "CORE_WELLTAP", "BLOCK") or i.getMaster().isBlock()
                         or i.getMaster().isCore()))
    utilization = 100.0 * cell_area / core_area
    print(f"utilization over the L: {utilization:.1f}% (cells, taps and macros {cell_area / dbu**2:.0f} um2, "
          f"core {core_area / dbu**2:.0f} um2)")
    check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {UTILIZATION_TARGET}%")


def find_macros(block):
    found = {}
    for master, pattern, orient, part in MACROS:
        matches = [i for i in block.getInsts()
                   if i.getMaster().getName() == master and re.fullmatch(pattern, i.getName())]
        if check(len(matches) == 1, f"{len(matches)} instances of {master} match {pattern}"):
            found[pattern] = (matches[0], orient, part)
    return found


def check_macros(block, found, width, height, notch, dbu):
    rows = block.getRows()
    core_top = max(r.getBBox().yMax() for r in rows)
    core_bottom = min(r.getBBox().yMin() for r in rows)
    flush = int(1.5 * dbu)
    boxes = []
    for pattern, (inst, orient, part) in found.items():
        name = inst.getName()
        box = inst.getBBox()
        boxes.append((name, box))
        check(inst.getOrient() == orient, f"{name} is {inst.getOrient()}, not {orient}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        halo = inst.getHalo()
        check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0, f"{name} has no halo")
        check(box.xMin() >= 0 and box.xMax() <= width and box.yMin() >= 0 and box.yMax() <= height,
              f"{name} is outside the die")
        if part == "north":
            check(core_top - flush <= box.yMax() <= core_top + int(0.05 * dbu),
                  f"{name} does not stand flush with the north edge")
        else:
            check(box.xMax() <= notch[0] and core_bottom <= box.yMin() <= core_bottom + flush,
                  f"{name} does not stand flush with the south edge of the lower-left part")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            overlap = (min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin())
                       and min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()))
            check(not overlap, f"{name} overlaps {other}")
    north = sorted((inst.getBBox().xMin(), inst.getName()) for inst, _, part in found.values() if part == "north")
    order = [next(tag for tag in NORTH_ORDER if tag in name) for _, name in north]
    check(order == NORTH_ORDER, f"cache SRAMs run {order} from west to east")


def check_keepouts(block, found, dbu):
    """Each channel between a pair of facing macros is open for its logic: no placement blockage reaches
    into it, since the legalizer takes even a partial one as full."""
    channels = 0
    open_channels = 0
    for inst, orient, _ in found.values():
        if orient != "MY":
            continue
        box = inst.getBBox()
        partner = [other.getBBox() for other, other_orient, _ in found.values()
                   if other_orient == "R0" and 0 < other.getBBox().xMin() - box.xMax() < 15 * dbu
                   and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()]
        if not partner:
            continue
        channels += 1
        x0, x1 = box.xMax(), partner[0].xMin()
        blocked = [b for b in block.getBlockages()
                   if b.getBBox().xMin() < x1 and b.getBBox().xMax() > x0
                   and b.getBBox().yMin() < box.yMax() and b.getBBox().yMax() > box.yMin()]
        open_channels += not blocked
    check(channels == 7, f"{channels} of 7 macro pairs face a channel")
    check(open_channels == channels, f"{channels - open_channels} of {channels} macro channels carry a placement blockage")


def footprints(box):
    """Layer and x extent of each metal shape of a special wire or via."""
    if not box.isVia():
        return [(box.getTechLayer().getName(), box.xMin(), box.xMax())]
    via = box.getBlockVia() or box.getTechVia()
    x, y = box.getViaXY()
    shapes = []
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            shapes.append((layer.getName(), x + part.xMin(), x + part.xMax()))
    return shapes


def check_reserved_tracks(block, dbu):
    m7 = block.getTech().findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX()[::RESERVED_TRACK_STEP]
    blocked = {(o.getBBox().xMin() + o.getBBox().xMax()) // 2 for o in block.getObstructions()
               if o.getBBox().getTechLayer().getName() == "M7"}
    inside = [x for x in tracks if x + m7.getWidth() // 2 <= block.getDieArea().xMax()]
    missing = [x for x in inside if x not in blocked]
    check(not missing, f"{len(missing)} of {len(inside)} reserved M7 tracks have no obstruction, first at {missing[:1]}")
    half = m7.getWidth() // 2
    hits = 0
    reserved = sorted(inside)
    for net in (block.findNet("VDD"), block.findNet("VSS")):
        if not check(net is not None, "a supply net is missing"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                for layer, x_min, x_max in footprints(box):
                    if layer == "M7":
                        hits += any(x_min < x + half and x_max > x - half for x in reserved)
    check(hits == 0, f"{hits} supply shapes on M7 lie on reserved tracks")


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def check_pins(block, width, height, notch):
    nx, ny = notch
    m7 = block.getTech().findLayer("M7")
    half = m7.getWidth() // 2
    reserved = block.findTrackGrid(m7).getGridX()[::RESERVED_TRACK_STEP]

    def on_edge(box, side):
        if side == "west":
            return box.xMin() == 0
        if side == "east_upper":
            return box.xMax() == width and box.yMin() >= ny
        if side == "notch_vertical":
            return box.xMax() == nx and box.yMax() <= ny
        if side == "notch_horizontal":
            return box.yMin() == ny and box.xMin() >= nx
        if side == "south_lower_left":
            return box.yMin() == 0 and box.xMax() <= nx
        return False

    def side_of(name):
        if name.startswith(("req_",)):
            return "west"
        if name.startswith("rsp_"):
            return "east_upper"
        if name.startswith("rpt_"):
            return "notch_vertical"
        if name in ("s_axi_aclk", "s_axi_aresetn") or name in ("clk", "rst_n", "scan_en") or name.startswith("scan_"):
            return "south_lower_left"
        if name.startswith("s_axi_"):
            return "notch_horizontal"
        return None

    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(boxes and all(b.getTechLayer().getName() == SUPPLY_PIN_LAYER for b in boxes),
                  f"supply pin {name} is not on {SUPPLY_PIN_LAYER}")
            continue
        side = side_of(name)
        if not check(side is not None, f"port {name} belongs to no interface"):
            continue
        if not check(boxes, f"port {name} has no pin"):
            continue
        for box in boxes:
            check(box.getTechLayer().getRoutingLevel() <= SIGNAL_TOP_LAYER,
                  f"port {name} is on {box.getTechLayer().getName()}, above M7")
            if name in CLOCK_CHAINS:
                check(box.getTechLayer().getName() == "M7", f"clock pin {name} is on {box.getTechLayer().getName()}, not M7")
            if box.getTechLayer().getName() == "M7":
                check(not any(box.xMin() < x + half and box.xMax() > x - half for x in reserved),
                      f"pin {name} lies on a reserved M7 track")
            if not on_edge(box, side):
                wrong.append(f"{name} ({side})")
    check(not wrong, f"{len(wrong)} pins off their edge: {', '.join(wrong[:8])}")


def is_flop(inst):
    return re.match(r"SDF[HL]x", inst.getMaster().getName()) is not None


def clock_source(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for other in net.getITerms():
        if other.isOutputSignal():
            driver = other.getInst()
            for pin in ("CLK", "A"):
                source = driver.findITerm(pin)
                if source is not None:
                    return clock_source(source, depth + 1)
    return None


def is_repeater(inst):
    """A buffer or inverter: one signal input and one output."""
    pins = [m for m in inst.getMaster().getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
    return len(pins) == 2 and sorted(m.getIoType() for m in pins) == ["INPUT", "OUTPUT"]


def next_stages(net, depth=0):
    """Scan flops and the scan_out ports that a net reaches through buffers and inverters."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(bterm.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_flop(inst) and pin == "SI":
            found.append(inst)
        elif depth < 64 and not iterm.isOutputSignal() and is_repeater(inst):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found.extend(next_stages(out.getNet(), depth + 1))
    return found


def check_scan(block):
    flops = [i for i in block.getInsts() if is_flop(i)]
    plain = [i.getName() for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
    check(not plain, f"{len(plain)} flops are not scan flops, first {plain[:3]}")
    visited = set()
    chains = 0
    for clock, indexes in CLOCK_CHAINS.items():
        for index in sorted(indexes):
            bterm = block.findBTerm(f"scan_in[{index}]")
            if not check(bterm is not None and bterm.getNet() is not None, f"scan_in[{index}] drives nothing"):
                continue
            stages = next_stages(bterm.getNet())
            length = 0
            domains = set()
            end = None
            while True:
                flops_here = [s for s in stages if not isinstance(s, str)]
                ends = [s for s in stages if isinstance(s, str)]
                if ends and not flops_here:
                    end = ends[0]
                    break
                if not check(len(flops_here) == 1, f"chain {index} forks or breaks after {length} flops"):
                    break
                flop = flops_here[0]
                if not check(flop.getName() not in visited, f"chain {index} reaches {flop.getName()} twice"):
                    break
                visited.add(flop.getName())
                length += 1
                domains.add(clock_source(flop.findITerm("CLK")))
                output = flop.findITerm("QN").getNet()
                if not check(output is not None, f"chain {index} ends open at {flop.getName()}"):
                    break
                stages = next_stages(output)
            if end is None:
                continue
            chains += 1
            check(end == f"scan_out[{index}]", f"chain from scan_in[{index}] ends at {end}")
            check(domains == {clock}, f"chain {index} runs on {sorted(map(str, domains))}, not {clock} alone")
            print(f"chain {index:2d}: {length} flops on {'/'.join(sorted(map(str, domains)))}")
    check(chains == 16, f"{chains} of 16 chains reach their scan_out")

    # A spare flop has its clock held by a tie cell and stands on no chain.
    unchained = [flop for flop in flops if flop.getName() not in visited]
    spares = [flop for flop in unchained if is_spare(flop)]
    if spares:
        print(f"spare flops with their clock tied low, on no chain: {len(spares)}")
    check(len(unchained) == len(spares),
          f"{len(unchained) - len(spares)} of {len(flops)} scan flops are in no chain")


def is_spare(flop):
    net = flop.findITerm("CLK").getNet()
    if net is None:
        return False
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getMaster().getName().startswith("TIELO")


def check_routing_layers(block):
    """No signal wire above M7, once the design is routed."""
    import odb
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                layers = [shape.getTechLayer()] if not shape.isVia() else \
                    [box.getTechLayer() for box in (shape.getTechVia() or shape.getVia()).getBoxes()]
                if any(layer is not None and layer.getType() == "ROUTING"
                       and layer.getRoutingLevel() > SIGNAL_TOP_LAYER for layer in layers):
                    high.add(net.getName())
    check(not high, f"{len(high)} signal nets are routed above M7, first {sorted(high)[:3]}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: floorplan_check.py PLACED.def")
    tech, design, block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    points, width, height, notch = outline(block)
    print(f"outline: {width / dbu:.2f} x {height / dbu:.2f} um, notch corner at "
          f"({notch[0] / dbu:.2f}, {notch[1] / dbu:.2f})")
    check_utilization(block, points, dbu)
    found = find_macros(block)
    check_macros(block, found, width, height, notch, dbu)
    check_keepouts(block, found, dbu)
    check_reserved_tracks(block, dbu)
    check_pins(block, width, height, notch)
    check_scan(block)
    check_routing_layers(block)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
