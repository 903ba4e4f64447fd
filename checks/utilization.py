import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckError, is_filler, load_def, run  # noqa: E402

TARGET_PCT = 52.0
# The band of the floorplan check. The clock tree and timing repair add cells after the outline is fixed.
TOLERANCE_PCT = 2.0


def l_outline(block):
    """The die's corners as xs (0, notch, width) and ys (0, notch, height)."""
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise CheckError(f"the DEF's die area is not an L polygon: {points}")
    if (xs[2], ys[0]) in points or (xs[1], ys[1]) not in points:
        raise CheckError(f"the L's notch is not at the lower right: {points}")
    return xs, ys


def body():
    _, block = load_def(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    (x0, notch_x, width), (y0, notch_y, height) = l_outline(block)

    # CORE
    # The DEF carries no core outline. The core is the L inset by the margin of the first row, and
    # every row must lie inside that inset L.
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        raise CheckError("no rows")
    margin = min(min(r.xMin() - x0 for r in rows), min(r.yMin() - y0 for r in rows))
    core = {
        "left": x0 + margin, "bottom": y0 + margin, "right": width - margin, "top": height - margin,
        "notch_x": notch_x - margin, "notch_y": notch_y + margin,
    }
    outside = [r for r in rows
               if r.xMin() < core["left"] or r.yMin() < core["bottom"] or r.xMax() > core["right"]
               or r.yMax() > core["top"]
               or (r.xMax() > core["notch_x"] and r.yMin() < core["notch_y"])]
    if outside:
        raise CheckError(f"{len(outside)} rows lie outside the L inset by {margin / dbu:.3f} um")
    if max(r.xMax() for r in rows) < core["right"] - 2 * margin \
            or max(r.yMax() for r in rows) < core["top"] - 2 * margin:
        raise CheckError("the rows do not reach the north or east edge of the inset L")
    core_area = ((core["right"] - core["left"]) * (core["top"] - core["bottom"])
                 - (core["right"] - core["notch_x"]) * (core["notch_y"] - core["bottom"]))

    # CELLS
    cell_area = macro_area = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.isCore() and not is_filler(master):
            cell_area += area
            cells += 1
    if cells == 0:
        raise CheckError("no standard cells")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    passed = abs(utilization - TARGET_PCT) <= TOLERANCE_PCT
    um2 = dbu * dbu
    figure = (f"{utilization:.2f}% over the L core {core_area / um2:.0f} um2 "
              f"(target {TARGET_PCT:.0f}% +-{TOLERANCE_PCT:.0f})")
    details = [
        f"die L {width / dbu:.3f} x {height / dbu:.3f} um, "
        f"notch from x {notch_x / dbu:.3f} below y {notch_y / dbu:.3f}",
        f"core margin {margin / dbu:.3f} um",
        f"standard cells and taps {cells}, {cell_area / um2:.1f} um2; macros {macro_area / um2:.1f} um2",
    ]
    return passed, figure, details


if len(sys.argv) != 2:
    print("usage: openroad -python -exit -no_init -no_splash checks/utilization.py DEF")
    print("CHECK utilization FAIL cannot run: no DEF given")
    sys.exit(2)
run("utilization", body)
