import math
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckError, is_filler, layout_parser, load_def, run  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_\w+$")


def macro_keepouts(block):
    """Each macro's box widened by its halo, in DBU."""
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is None:
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        else:
            boxes.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                          box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    return boxes


def row_samples(block, step):
    """Points along the centre line of every row, at most step apart and step / 2 from each end, so that
    every point of a row lies within the returned bound of a sample."""
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        raise CheckError("no rows")
    xs, ys = [], []
    row_height = 0
    for box in rows:
        length = box.xMax() - box.xMin()
        if length <= 0:
            continue
        count = max(1, math.ceil(length / step))
        xs.append(box.xMin() + (np.arange(count) + 0.5) * length / count)
        ys.append(np.full(count, (box.yMin() + box.yMax()) / 2.0))
        row_height = max(row_height, box.yMax() - box.yMin())
    points = np.column_stack((np.concatenate(xs), np.concatenate(ys)))
    inside = np.zeros(len(points), dtype=bool)
    for x_min, y_min, x_max, y_max in macro_keepouts(block):
        inside |= ((points[:, 0] > x_min) & (points[:, 0] < x_max)
                   & (points[:, 1] > y_min) & (points[:, 1] < y_max))
    return points[~inside], math.hypot(step / 2.0, row_height / 2.0), len(rows)


def spare_sets(block):
    """Cell centres of each spare set, by set number, from instance names spare_<set>_<kind>."""
    sets = defaultdict(list)
    area = 0
    for inst in block.getInsts():
        found = SPARE.match(inst.getName())
        if not found:
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            raise CheckError(f"spare cell {inst.getName()} is not placed")
        box = inst.getBBox()
        sets[int(found.group(1))].append(((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0))
        area += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    return sets, area


def body(arguments):
    _, block = load_def(arguments.def_path, arguments.lef)
    dbu = block.getDbUnitsPerMicron()
    if arguments.step <= 0 or arguments.reach <= 0:
        raise CheckError("the reach and the sample step must be positive")

    sets, spare_area = spare_sets(block)
    if not sets:
        return False, "no spare cells (spare_<set>_<kind>) in the layout", []

    # SET PLACES
    # A set stands at the centroid of its cells' centres. Its spread is its farthest cell from there.
    numbers = sorted(sets)
    places = np.array([np.mean(sets[number], axis=0) for number in numbers])
    spreads = [max(math.dist(centre, places[index]) for centre in sets[number])
               for index, number in enumerate(numbers)]
    sizes = Counter(len(sets[number]) for number in numbers)
    usual = sizes.most_common(1)[0][0]
    short = [number for number in numbers if len(sets[number]) < usual]

    # DISTANCES
    # Straight-line (Euclidean) distance from each row sample to the nearest set's centroid.
    points, bound, rows = row_samples(block, arguments.step * dbu)
    if len(points) == 0:
        raise CheckError("no row area clear of the macros")
    nearest_squared = np.full(len(points), np.inf)
    nearest_set = np.zeros(len(points), dtype=int)
    for index, place in enumerate(places):
        squared = (points[:, 0] - place[0]) ** 2 + (points[:, 1] - place[1]) ** 2
        closer = squared < nearest_squared
        nearest_squared[closer] = squared[closer]
        nearest_set[closer] = index
    worst = int(np.argmax(nearest_squared))
    largest = math.sqrt(nearest_squared[worst]) / dbu
    bound_um = bound / dbu
    passed = largest + bound_um <= arguments.reach

    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if inst.getMaster().isCore() and not is_filler(inst.getMaster()))
    x, y = points[worst] / dbu
    set_x, set_y = places[nearest_set[worst]] / dbu
    figure = (f"largest distance {largest:.1f} um at ({x:.1f}, {y:.1f}) to set {numbers[nearest_set[worst]]} "
              f"at ({set_x:.1f}, {set_y:.1f}), reach {arguments.reach:g} um, {len(numbers)} sets")
    details = [
        f"samples: {len(points)} on {rows} rows clear of the macros and their halos, "
        f"every row point within {bound_um:.2f} um of one",
        "distance: straight line (Euclidean) from a sample to the centroid of the nearest set's cell centres",
        f"pass when the largest distance plus {bound_um:.2f} um is at most the reach",
        f"spare sets: {len(numbers)}, {sum(len(cells) for cells in sets.values())} cells, "
        f"{spare_area / dbu / dbu:.1f} um2 ({100.0 * spare_area / cell_area:.2f}% of the standard-cell area)",
        f"largest spread of a set about its centroid: {max(spreads) / dbu:.1f} um "
        f"(set {numbers[spreads.index(max(spreads))]})",
    ]
    if short:
        details.append(f"sets with fewer than {usual} cells: {' '.join(str(number) for number in short)}")
    return passed, figure, details


parser = layout_parser("spare_reach")
parser.add_argument("--reach", type=float, default=40.0, help="largest distance allowed, in um")
parser.add_argument("--step", type=float, default=0.5, help="sample step along the rows, in um")
run("spare_reach", body, parser)
