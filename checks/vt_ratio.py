import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckError, is_filler, is_tap, load_def, load_tech, run  # noqa: E402

LIMIT_PCT = 32.0
SLVT_SUFFIX = "_SL"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def masters_from_netlist(path):
    """Master name of every instance in a flat netlist, classified by the kit's LEFs."""
    tech = load_tech()
    lookup = {}
    for lib in tech.getDB().getLibs():
        for master in lib.getMasters():
            lookup[master.getName()] = master
    counts = Counter()
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            counts[found.group(1)] += 1
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, not one flat module")
    unknown = [name for name in counts if name not in lookup]
    if unknown:
        raise CheckError(f"cells not in the kit's LEFs: {', '.join(sorted(unknown)[:5])}")
    return [(lookup[name], count) for name, count in counts.items()]


def masters_from_def(path):
    tech, block = load_def(path)
    counts = Counter(inst.getMaster() for inst in block.getInsts())
    return list(counts.items())


def body():
    path = sys.argv[1]
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty {path}")
    masters = masters_from_netlist(path) if path.endswith(".v") else masters_from_def(path)

    # Taps, fillers, decaps and macros are left out of the count.
    by_vt = Counter()
    left_out = 0
    for master, count in masters:
        if not master.isCore() or is_filler(master) or is_tap(master):
            left_out += count
            continue
        vt = master.getName().rsplit("_", 1)[-1]
        by_vt[vt] += count
    cells = sum(by_vt.values())
    if cells == 0:
        raise CheckError("no standard cells counted")

    slvt = by_vt[SLVT_SUFFIX[1:]]
    share = 100.0 * slvt / cells
    details = [f"{vt}: {count} ({100.0 * count / cells:.1f}%)" for vt, count in sorted(by_vt.items())]
    details.append(f"left out (taps, fillers, decaps, macros): {left_out}")
    figure = f"{share:.1f}% SLVT ({slvt} of {cells} cells, limit {LIMIT_PCT:.0f}%)"
    return share <= LIMIT_PCT, figure, details


if len(sys.argv) != 2:
    print("CHECK vt_ratio FAIL cannot run: no netlist or DEF given")
    sys.exit(2)
run("vt_ratio", body)
