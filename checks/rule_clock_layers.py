import os
import re
import sys
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckError, layout_parser, load_def, patches, run, wire_shapes  # noqa: E402

CLOCK_PORTS = ["clk", "s_axi_aclk"]
TREE_LAYERS = {"M6", "M7"}
LISTED = 50

# A tree net leaves M6 and M7 only to reach a pin. Its wiring below M6 falls into connected stubs, and
# each stub must touch a pin of the net and hold at most STUB_LENGTH of wire, vias aside.
STUB_LENGTH = 0.5    # um, about ten M4 or M5 tracks

BUFFER = re.compile(r"^(BUFx\d+[a-z]*|HB\dxp\d+|INVx\d+[a-z]*|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$")


def load_kind(iterm, blocks):
    """What a clock net's load is: buffer, gate, register, sram, hard block or other."""
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.getName() in blocks:
        return "hard block"
    if master.isBlock():
        return "sram" if pin in ("clk", "rclk", "wclk") else "other"
    if BUFFER.match(master.getName()):
        # The tree builder's dummy loads are buffers with nothing on their outputs.
        following = output_net(iterm.getInst())
        if following is None or not any(other.isInputSignal() for other in following.getITerms()) \
                and not following.getBTerms():
            return "dummy load"
        return "buffer"
    if GATE.match(master.getName()):
        return "gate" if pin == "CLK" else "other"
    if iterm.getMTerm().getSigType() == "CLOCK":
        return "register"
    return "other"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_nets(block, roots, blocks):
    """Every net of the clock networks with the kinds of its loads, and the macro clock pins by master.
    A root is a port, or else a net."""
    found = {}
    macros = Counter()
    queue = deque()
    for root in roots:
        bterm = block.findBTerm(root)
        net = bterm.getNet() if bterm is not None else block.findNet(root)
        if net is None:
            raise CheckError(f"no clock port or net {root}")
        queue.append(net)
    while queue:
        net = queue.popleft()
        if net.getName() in found:
            continue
        kinds = Counter()
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getIoType() != "INPUT":
                continue
            kind = load_kind(iterm, blocks)
            kinds[kind] += 1
            if kind in ("sram", "hard block"):
                macros[iterm.getInst().getMaster().getName(), kind] += 1
            if kind in ("buffer", "gate"):
                following = output_net(iterm.getInst())
                if following is not None:
                    queue.append(following)
        found[net.getName()] = (net, kinds)
    return found, macros


def pin_boxes(net):
    """Bounding boxes of the pins of every instance and port on a net."""
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def stubs_below(shapes, pins):
    """Groups the wiring below M6 into connected stubs: (wire length, touches a pin, first box)."""
    lower = [shape for shape in shapes if shape[1] not in TREE_LAYERS and shape[1].startswith("M")]
    parent = list(range(len(lower)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (_, layer, x0, y0, x1, y1, via) in enumerate(lower):
        for j in range(i):
            other = lower[j]
            same_via = via is not None and via == other[6]
            touching = layer == other[1] and x0 <= other[4] and x1 >= other[2] and y0 <= other[5] and y1 >= other[3]
            if same_via or touching:
                parent[root(i)] = root(j)
    groups = {}
    for i, (kind, layer, x0, y0, x1, y1, via) in enumerate(lower):
        length, at_pin, first = groups.get(root(i), (0, False, (layer, x0, y0)))
        if kind == "wire":
            length += max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0)
        at_pin = at_pin or any(x0 <= px1 and x1 >= px0 and y0 <= py1 and y1 >= py0 for px0, py0, px1, py1 in pins)
        groups[root(i)] = (length, at_pin, first)
    return [group for group in groups.values() if group[0] > 0]


def body(arguments):
    _, block = load_def(arguments.def_path, arguments.lef)
    dbu = block.getDbUnitsPerMicron()
    stub_limit = round(STUB_LENGTH * dbu)

    nets, macros = clock_nets(block, arguments.clocks or CLOCK_PORTS, set(arguments.block))
    unreached = set(arguments.block) - {name for name, kind in macros if kind == "hard block"}
    if unreached:
        raise CheckError(f"no clock pin of {', '.join(sorted(unreached))} is reached from the clock roots")
    tree = {name: net for name, (net, kinds) in nets.items()
            if set(kinds) - {"register", "sram", "gate", "dummy load"} or not kinds}
    if not tree:
        raise CheckError("no clock tree net found")
    patch_shapes = patches(arguments.def_path)

    violations = []
    layers = Counter()
    stubs = []
    for name, net in sorted(tree.items()):
        shapes = list(wire_shapes(net))
        if not any(shape[0] == "wire" for shape in shapes):
            violations.append((name, "-", 0.0, "no wiring"))
            continue
        shapes += [shape + (None,) for shape in patch_shapes.get(name.replace("\\", ""), ())]
        for kind, layer, x0, y0, x1, y1, _ in shapes:
            if kind == "wire":
                layers[layer] += max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0)
        for length, at_pin, (layer, x, y) in stubs_below(shapes, pin_boxes(net)):
            stubs.append(length)
            if at_pin and length <= stub_limit:
                continue
            note = "away from the net's pins" if not at_pin else "longer than a pin stub"
            violations.append((name, layer, length / dbu, f"{note}, from ({x / dbu:.3f}, {y / dbu:.3f})"))

    leaf = len(nets) - len(tree)
    details = [f"clock nets: {len(nets)}, of which {len(tree)} above the leaf level and {leaf} leaf nets",
               "macro clock pins: " + (", ".join(f"{count} {name} ({kind})"
                                                 for (name, kind), count in sorted(macros.items())) or "none"),
               "tree wiring by layer (um): " + ", ".join(f"{layer} {length / dbu:.1f}"
                                                    for layer, length in sorted(layers.items())),
               f"pin stubs below M6: {len(stubs)}, longest {max(stubs, default=0) / dbu:.3f} um "
               f"(allowed {STUB_LENGTH:.2f} um)"]
    details += [f"{name}: {layer} stub of {length:.3f} um {note}" for name, layer, length, note in violations[:LISTED]]
    if len(violations) > LISTED:
        details.append(f"... {len(violations) - LISTED} more")
    figure = (f"{len(violations)} violations, wiring off M6/M7 on {len({v[0] for v in violations})} "
              f"of {len(tree)} tree nets")
    return not violations, figure, details


parser = layout_parser("rule_clock_layers")
parser.add_argument("clocks", nargs="*", metavar="CLOCK",
                    help="the root port or net of a clock (default: clk s_axi_aclk)")
parser.add_argument("--block", action="append", default=[], metavar="MACRO",
                    help="a hard block with its own clock tree, whose clock pins end a tree net (repeatable)")
run("rule_clock_layers", body, parser)
