#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

NAME = "liberty_compare"
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# Port groups in order; a pin takes the first group that matches it.
GROUPS = [
    ("Request in", re.compile(r"req_")),
    ("Reply out", re.compile(r"rsp_")),
    ("Report", re.compile(r"rpt_")),
    ("Clocks and resets", re.compile(r"(clk|s_axi_aclk|rst_n|s_axi_aresetn)$")),
    ("AXI4-Lite", re.compile(r"s_axi_")),
    ("Scan", re.compile(r"scan_")),
]

# Kinds of arc, as they stand in the tables
KINDS = [
    ("setup rise", "ps"), ("setup fall", "ps"), ("hold rise", "ps"), ("hold fall", "ps"),
    ("clock to output rise", "ps"), ("clock to output fall", "ps"),
    ("output transition rise", "ps"), ("output transition fall", "ps"),
    ("input capacitance", "fF"), ("output capacitance", "fF"), ("pin limits", ""),
    ("clock insertion", "ps"), ("clock pulse width and period", "ps"), ("other arcs", ""),
]


class ParseError(Exception):
    pass


# LIBERTY READER
# A group is (type, arguments, attributes, children). Attributes keep their order, and a complex
# attribute such as values(...) keeps its list of arguments.
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.children = []

    def get(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def all(self, name):
        return [value for key, value in self.attributes if key == name]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ParseError(f"missing or empty file {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    if "/*" in text:
        raise ParseError(f"{path}: unclosed comment")
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ParseError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                found.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return found

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ParseError(f"{path}: file ends inside {group.kind}({', '.join(group.arguments)})")
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            if not re.match(r"[A-Za-z_]\w*$", name):
                raise ParseError(f"{path}: unexpected '{name}' at token {position}")
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                if position >= len(tokens) or tokens[position] in (";", "}", "{"):
                    raise ParseError(f"{path}: attribute {name} without a value")
                group.attributes.append((name, unquote(tokens[position])))
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                found = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.children.append(body(Group(name, found)))
                else:
                    group.attributes.append((name, found))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ParseError(f"{path}: '{name}' is neither an attribute nor a group")

    if not tokens or tokens[0] != "library":
        raise ParseError(f"{path}: does not begin with a library group")
    position = 1
    found = arguments()
    expect("{")
    library = body(Group("library", found))
    if position != len(tokens):
        raise ParseError(f"{path}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{where}: not a list of numbers: {text[:60]}")


# ARCS
# Every figure of the block cell becomes one entry, keyed so that the same arc of another release pairs
# with it: (pin, kind, related pin, timing type, sense, condition, table). Tables keep their indexes.
def arcs(path):
    library = parse(path)
    units = (library.get("time_unit"), library.get("capacitive_load_unit") and
             tuple(library.all("capacitive_load_unit")[0]))
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            templates[group.arguments[0]] = [numbers(group.get(f"index_{axis}")[0], f"{path}: {group.arguments[0]}")
                                             for axis in (1, 2, 3) if group.get(f"index_{axis}")]
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for group in cells[0].children:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [child for child in group.children if child.kind == "pin"]
    if not pins:
        raise ParseError(f"{path}: no pins")

    entries = {}
    directions = {}

    def add(key, value):
        # The same arc twice in one file is paired by its order of appearance.
        count = 0
        while (key, count) in entries:
            count += 1
        entries[(key, count)] = value

    for pin in pins:
        name = pin.arguments[0]
        direction = pin.get("direction")
        if direction not in ("input", "output", "inout"):
            raise ParseError(f"{path}: pin {name} has direction {direction}")
        directions[name] = direction
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if pin.get(attribute) is not None:
                kind = "input capacitance" if direction == "input" else "output capacitance"
                add((name, kind, "", "", "", "", attribute), ([], [float(pin.get(attribute))]))
        for attribute in ("max_transition", "max_capacitance"):
            if pin.get(attribute) is not None:
                add((name, "pin limits", "", "", "", "", attribute), ([], [float(pin.get(attribute))]))
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            timing_type = timing.get("timing_type", "combinational")
            condition = timing.get("sdf_cond") or timing.get("when") or ""
            arc = (timing.get("related_pin", ""), timing_type, timing.get("timing_sense", ""), condition)
            tables = [table for table in timing.children if table.get("values") is not None]
            if not tables:
                raise ParseError(f"{path}: pin {name}: {timing_type} arc without tables")
            for table in tables:
                where = f"{path}: pin {name} {timing_type} {table.kind}"
                template = table.arguments[0] if table.arguments else "scalar"
                if template != "scalar" and template not in templates:
                    raise ParseError(f"{where}: unknown template {template}")
                indexes = list(templates.get(template, []))
                for axis in (1, 2, 3):
                    if table.get(f"index_{axis}") is not None:
                        while len(indexes) < axis:
                            indexes.append(None)
                        indexes[axis - 1] = numbers(table.get(f"index_{axis}")[0], where)
                rows = [numbers(row, where) for row in table.get("values")]
                values = [value for row in rows for value in row]
                expected = 1
                for index in indexes:
                    expected *= len(index)
                if len(values) != expected:
                    raise ParseError(f"{where}: {len(values)} values for indexes of {expected}")
                add((name,) + (kind_of(timing_type, table.kind),) + arc + (table.kind,), (indexes, values))
    return entries, directions, units, library.arguments[0]


def kind_of(timing_type, table):
    edge = "rise" if table.startswith("rise") or table.endswith("rise") else "fall"
    if timing_type.startswith("setup"):
        return f"setup {edge}"
    if timing_type.startswith("hold"):
        return f"hold {edge}"
    if timing_type in ("rising_edge", "falling_edge"):
        if table.startswith("cell_"):
            return f"clock to output {edge}"
        if table.endswith("_transition"):
            return f"output transition {edge}"
    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        return "clock insertion"
    if timing_type in ("min_pulse_width", "minimum_period"):
        return "clock pulse width and period"
    return "other arcs"


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.match(pin):
            return name
    return None


# TABLE CHANGE
# Tables with the same indexes are compared entry by entry. Where the indexes differ, only the index points
# that both tables hold are compared, because interpolation between distant load points is not exact
# enough for changes of a few hundredths of a picosecond. Tables without a shared point on some axis are
# read at the reference's index points by linear interpolation, and past the ends by extrapolation.
def lookup(indexes, values, point):
    if not indexes:
        return values[0]
    axis = indexes[0]
    stride = len(values) // len(axis)
    if len(axis) == 1:
        return lookup(indexes[1:], values[:stride], point[1:])
    upper = min(max(bisect.bisect_left(axis, point[0]), 1), len(axis) - 1)
    lower = upper - 1
    low = lookup(indexes[1:], values[lower * stride:(lower + 1) * stride], point[1:])
    high = lookup(indexes[1:], values[upper * stride:(upper + 1) * stride], point[1:])
    weight = (point[0] - axis[lower]) / (axis[upper] - axis[lower])
    return low + weight * (high - low)


def change(reference, revised):
    reference_indexes, reference_values = reference
    revised_indexes, revised_values = revised
    if reference_indexes == revised_indexes:
        pairs = zip(reference_values, revised_values)
        how = "same"
    else:
        if len(reference_indexes) != len(revised_indexes):
            return None, None
        points = [[]]
        for axis in reference_indexes:
            points = [point + [value] for point in points for value in axis]
        references = [lookup(reference_indexes, reference_values, point) for point in points]
        revisions = [lookup(revised_indexes, revised_values, point) for point in points]
        shared = [all(value in axis for value, axis in zip(point, revised_indexes)) for point in points]
        if all(any(value in other for value in axis) for axis, other in zip(reference_indexes, revised_indexes)):
            pairs = [pair for pair, keep in zip(zip(references, revisions), shared) if keep]
            how = "shared points"
        else:
            pairs = zip(references, revisions)
            how = "interpolated"
    worst = 0.0
    for old, new in pairs:
        if abs(new - old) > abs(worst):
            worst = new - old
    return worst, how


def corner_name(library):
    return library.rsplit("_", 1)[-1] if "_" in library else library


def compare(reference_path, revised_path):
    reference, reference_directions, reference_units, library = arcs(reference_path)
    revised, revised_directions, revised_units, _ = arcs(revised_path)
    problems = []
    if reference_units != revised_units:
        problems.append(f"units differ: {reference_units} and {revised_units}")
    for pin in sorted(set(reference_directions) | set(revised_directions)):
        if group_of(pin) is None:
            problems.append(f"pin {pin} is in no port group")
        if reference_directions.get(pin) != revised_directions.get(pin):
            problems.append(f"pin {pin}: direction {reference_directions.get(pin)} in the reference, "
                            f"{revised_directions.get(pin)} in the revised file")
    for key in sorted(set(reference) - set(revised)):
        problems.append(f"only in the reference: {describe(key)}")
    for key in sorted(set(revised) - set(reference)):
        problems.append(f"only in the revised file: {describe(key)}")

    worst = {}
    counts = defaultdict(int)
    pins = defaultdict(set)
    reindexed = defaultdict(lambda: defaultdict(int))
    for key in sorted(set(reference) & set(revised)):
        pin, kind = key[0][0], key[0][1]
        group = group_of(pin)
        value, how = change(reference[key], revised[key])
        if value is None:
            problems.append(f"table dimensions differ: {describe(key)}")
            continue
        counts[(group, kind)] += 1
        pins[(group, kind)].add(pin)
        if how != "same":
            reindexed[(group, kind)][how] += 1
        if (group, kind) not in worst or abs(value) > abs(worst[(group, kind)][0]):
            worst[(group, kind)] = (value, key)
    return corner_name(library), worst, counts, pins, reindexed, problems


def describe(key):
    (pin, kind, related, timing_type, sense, condition, table), count = key
    parts = [pin, kind]
    if timing_type:
        parts.append(f"{timing_type} from {related}" if related else timing_type)
    if sense:
        parts.append(sense)
    if condition:
        parts.append(f"when {condition}")
    parts.append(table)
    if count:
        parts.append(f"#{count + 1}")
    return ", ".join(parts)


# OUTPUT
def figure(value, unit):
    if value == 0:
        return "0"
    if unit == "fF":
        return f"{value:+.4f}"
    return f"{value:+.2f}"


def text_table(corner, reference_path, revised_path, worst, counts, reindexed):
    lines = [f"{corner}: {revised_path} against {reference_path} (revised less reference)",
             f"{'port group':<18} {'arc':<30} {'tables':>6} {'worst change':>13}  where"]
    for group, _ in GROUPS:
        for kind, unit in KINDS:
            if (group, kind) not in counts:
                continue
            value, key = worst[(group, kind)]
            note = "".join(f"; {count} tables with other indexes, compared at {how}"
                           for how, count in sorted(reindexed[(group, kind)].items()))
            where = describe(key) if value else "no table changed"
            lines.append(f"{group:<18} {kind:<30} {counts[(group, kind)]:>6} "
                         f"{figure(value, unit) + ' ' + unit:>13}  {where}{note}")
    return lines


# The document's table leaves out the pin limits, output capacitances and clock pulse checks, which the
# text table still gives.
DOCUMENT_KINDS = [(kind, unit) for kind, unit in KINDS
                  if kind not in ("pin limits", "output capacitance", "clock pulse width and period")]


def rst_table(results):
    corners = [result[0] for result in results]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Port group", "     - Arc", "     - Pins"]
    lines += [f"     - {corner.capitalize()}" for corner in corners]
    for group, _ in GROUPS:
        for kind, unit in DOCUMENT_KINDS:
            present = [result for result in results if (group, kind) in result[2]]
            if not present:
                continue
            numbers_of_pins = sorted({len(result[3].get((group, kind), ())) for result in results})
            label = kind[0].upper() + kind[1:] + (f" ({unit})" if unit else "")
            lines += [f"   * - {group}", f"     - {label}", f"     - {'/'.join(str(n) for n in numbers_of_pins)}"]
            for result in results:
                if (group, kind) in result[1]:
                    lines.append(f"     - {figure(result[1][(group, kind)][0], unit)}")
                else:
                    lines.append("     - none")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="reference and revised Liberty file, one pair per corner")
    parser.add_argument("--rst", help="also write the worst changes as an RST table")
    options = parser.parse_args()
    if len(options.files) % 2:
        print(f"CHECK {NAME} FAIL cannot run: files must come in pairs of reference and revised")
        return 2

    results = []
    failures = []
    try:
        for reference_path, revised_path in zip(options.files[0::2], options.files[1::2]):
            corner, worst, counts, pins, reindexed, problems = compare(reference_path, revised_path)
            print("\n".join(text_table(corner, reference_path, revised_path, worst, counts, reindexed)))
            for problem in problems:
                print(f"UNPAIRED {corner}: {problem}")
            failures += [f"{corner}: {problem}" for problem in problems]
            results.append((corner, worst, counts, pins))
            print()
    except (ParseError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"CHECK {NAME} FAIL cannot run: {error}")
        return 2

    if options.rst:
        with open(options.rst, "w") as out:
            out.write("\n".join(rst_table(results)) + "\n")
    arcs_compared = sum(sum(result[2].values()) for result in results)
    corners = ", ".join(result[0] for result in results)
    if failures:
        print(f"CHECK {NAME} FAIL {len(failures)} arcs or pins unpaired ({failures[0]}), "
              f"{arcs_compared} paired at {corners}")
        return 1
    print(f"CHECK {NAME} PASS every arc paired, {arcs_compared} tables and figures compared at {corners}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
