import argparse
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

PHYSICAL_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
]


# The database goes when its last Python handle does, so every loaded one is kept here.
_loaded = []


class CheckError(Exception):
    pass


def platform_dir():
    default = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.environ.get("PLATFORM_DIR", default)


def load_tech(lefs=()):
    """The kit's LEFs, then any further ones (a hard block's abstract, the chip's own cells)."""
    tech = Tech()
    for name in PHYSICAL_LEFS:
        path = os.path.join(platform_dir(), "lef", name)
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        tech.readLef(path)

    # The kit's technology LEF has its OVERLAP layer commented out, and without it the reader drops the
    # outline of a rectilinear block. The layer is added before any further LEF is read.
    db_tech = tech.getDB().getTech()
    if db_tech.findLayer("OVERLAP") is None:
        odb.dbTechLayer_create(db_tech, "OVERLAP", "OVERLAP")
    for path in lefs:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        tech.readLef(path)
    _loaded.append(tech)
    return tech


def load_def(path, lefs=()):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty DEF {path}")
    tech = load_tech(lefs)
    design = Design(tech)
    design.readDef(path)
    _loaded.append(design)
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise CheckError(f"no instances read from {path}")
    return tech, block


def is_filler(master):
    """Fillers and decaps: the kit gives both the LEF class CORE SPACER."""
    return master.getType() == "CORE_SPACER"


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def signal_pin_count(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def finish(name, passed, figure, details=()):
    for line in details:
        print(line)
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def layout_parser(name):
    """Command line of a layout check: the DEF, further LEF files and the options that a check adds."""
    parser = argparse.ArgumentParser(prog=f"{name}.py")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], metavar="FILE",
                        help="a LEF read after the kit's, such as a hard block's abstract (repeatable)")
    return parser


def run(name, body, parser=None):
    """Runs body(), or body(arguments) when a parser is given, which returns (passed, figure, details).
    Anything it cannot do is a failure."""
    arguments = []
    if parser is not None:
        try:
            arguments.append(parser.parse_intermixed_args())
        except SystemExit as stop:
            if stop.code:
                print(f"CHECK {name} FAIL cannot run: bad command line")
            raise
    source = f"[{os.path.basename(arguments[0].def_path if arguments else sys.argv[1])}]"
    try:
        passed, figure, details = body(*arguments)
    except CheckError as error:
        finish(name, False, f"cannot run: {error} {source}")
    except Exception as error:
        finish(name, False, f"cannot run: {type(error).__name__}: {error} {source}")
    finish(name, passed, f"{figure} {source}", details)


# ROUTED SHAPES
def via_boxes(via, x, y):
    """(layer, x_min, y_min, x_max, y_max) of each box of a via placed at x, y."""
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()


def wire_shapes(net):
    """Segments and via boxes of a net's routing: (kind, layer, x_min, y_min, x_max, y_max, via number).
    The boxes of one via share a number, and a segment has None."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    vias = 0
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                vias += 1
                for box in via_boxes(via, x, y):
                    yield ("via",) + box + (vias,)
            else:
                yield ("wire", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                       shape.yMax(), None)


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via_boxes(via, x, y):
                    yield ("special via",) + part
            else:
                yield ("special wire", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(?:MASK\s+\d+\s+)?"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(?:MASK\s+\d+\s+)?"
                   r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def patches(def_path):
    """The router's patches (RECT in NETS), which the database's path walk leaves out, by net name."""
    found = defaultdict(list)
    total = 0
    in_nets = False
    entry = []

    def flush():
        nonlocal total
        if not entry:
            return
        text = " ".join(entry)
        name = text.split()[1].replace("\\", "")
        matches = PATCH.findall(text)
        if text.count(" RECT ") != len(matches):
            raise CheckError(f"unparsed RECT in the routing of net {name}")
        for layer, x, y, x1, y1, x2, y2 in matches:
            x, y = int(x), int(y)
            found[name].append(("patch", layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        total += len(matches)

    with open(def_path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                flush()
                break
            if not in_nets:
                continue
            if line.lstrip().startswith("- "):
                flush()
                entry = [line.strip()]
            elif entry:
                entry.append(line.strip())
    return found
