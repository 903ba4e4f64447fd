import bisect
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckError, is_filler, layout_parser, load_def, run, signal_pin_count  # noqa: E402

MIN_SIGNAL_PINS = 5
LISTED = 50


def body(arguments):
    _, block = load_def(arguments.def_path, arguments.lef)
    dbu = block.getDbUnitsPerMicron()
    rows = block.getRows()
    if not rows:
        raise CheckError("no rows")
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()

    # Row bands are counted from the lowest row, because a chip's rows need not start on a multiple of
    # the row height.
    row_base = min(row.getOrigin()[1] for row in rows)

    def bands(box):
        return range((box.yMin() - row_base) // row_height, -(-(box.yMax() - row_base) // row_height))

    # OCCUPANCY BY ROW
    # Each standard cell is entered in every row band that it covers. Fillers and decaps leave a site
    # free, macros and hard blocks are only an edge, and every other cell (taps included) occupies it.
    occupants = defaultdict(list)
    padded = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or is_filler(master):
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
            continue
        box = inst.getBBox()
        for band in bands(box):
            occupants[band].append((box.xMin(), box.xMax(), inst.getName()))
        if signal_pin_count(master) >= MIN_SIGNAL_PINS:
            padded.append(inst)
    if unplaced:
        raise CheckError(f"{unplaced} standard cells are not placed")
    if not padded:
        raise CheckError(f"no cell has {MIN_SIGNAL_PINS} or more signal pins")
    for band in occupants.values():
        band.sort()
    starts = {band: [entry[0] for entry in cells] for band, cells in occupants.items()}

    def neighbours(band, low, high, own):
        """Names of cells other than own that overlap [low, high) in one row band."""
        cells = occupants[band]
        index = bisect.bisect_left(starts[band], high)
        found = []
        for x_min, x_max, name in reversed(cells[max(0, index - 8):index]):
            if x_max > low and x_min < high and name != own:
                found.append(name)
        return found

    # SITES BESIDE EACH PADDED CELL
    violations = []
    for inst in padded:
        box = inst.getBBox()
        name = inst.getName()
        for band in bands(box):
            for side, low, high in (("left", box.xMin() - site_width, box.xMin()),
                                    ("right", box.xMax(), box.xMax() + site_width)):
                for other in neighbours(band, low, high, name):
                    violations.append((name, inst.getMaster().getName(), side, other, low / dbu, band))

    details = [f"{name} ({master}) {side}: site at x {x:.3f} um holds {other}"
               for name, master, side, other, x, _ in sorted(set(violations))[:LISTED]]
    if len(violations) > LISTED:
        details.append(f"... {len(violations) - LISTED} more")
    cells = len({v[0] for v in violations})
    figure = (f"{len(violations)} violations on {cells} of {len(padded)} cells "
              f"with {MIN_SIGNAL_PINS} or more signal pins")
    return not violations, figure, details


run("rule_padding", body, layout_parser("rule_padding"))
