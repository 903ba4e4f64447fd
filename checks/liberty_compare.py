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
    variables = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            axes = [axis for axis in (1, 2, 3) if group.get(f"index_{axis}")]
            templates[group.arguments[0]] = [numbers(group.get(f"index_{axis}")[0], f"{path}: {group.arguments[0]}")
                                             for axis in axes]
            variables[group.arguments[0]] = [group.get(f"variable_{axis}") for axis in axes]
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
    loads = {}
    clocks = {pin.arguments[0] for pin in pins if pin.get("clock") == "true"}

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
        loads[name] = float(pin.get("capacitance", 0))
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if pin.get(attribute) is not None:
                kind = "input capacitance" if direction == "input" else "output capacitance"
                add((name, kind, "", "", "", "", attribute), ([], [float(pin.get(attribute))], []))
        for attribute in ("max_transition", "max_capacitance"):
            if pin.get(attribute) is not None:
                add((name, "pin limits", "", "", "", "", attribute), ([], [float(pin.get(attribute))], []))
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
                related = timing.get("related_pin", name)
                roles = [role_of(variable, name, related, clocks)
                         for variable in variables.get(template, [])]
                roles += [None] * (len(indexes) - len(roles))
                rows = [numbers(row, where) for row in table.get("values")]
                values = [value for row in rows for value in row]
                expected = 1
                for index in indexes:
                    expected *= len(index)
                if len(values) != expected:
                    raise ParseError(f"{where}: {len(values)} values for indexes of {expected}")
                add((name,) + (kind_of(timing_type, table.kind),) + arc + (table.kind,), (indexes, values, roles))
    return entries, directions, loads, units, library.arguments[0]


# An axis of a table reads the clock transition, the data transition or the load, as its variable and
# the pins that it names decide.
def role_of(variable, pin, related, clocks):
    if variable == "total_output_net_capacitance":
        return "load"
    if variable == "constrained_pin_transition":
        return "clock" if pin in clocks else "data"
    if variable in ("related_pin_transition", "input_net_transition"):
        return "clock" if related in clocks else "data"
    return None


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
    reference_indexes, reference_values = reference[:2]
    revised_indexes, revised_values = revised[:2]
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


# OPERATING POINT
# Each table is read at one point: the clock and data transitions at the pins, and on an output the load
# of the constraints plus the pin's own capacitance, which the timer adds to the net as well.
def at_point(table, point, pin_load):
    indexes, values, roles = table
    coordinates = []
    for role in roles:
        if role is None:
            raise ParseError("a table index with no known variable")
        coordinates.append(point[role] + pin_load if role == "load" else point[role])
    outside = any(len(axis) > 1 and not axis[0] <= value <= axis[-1] for axis, value in zip(indexes, coordinates))
    return lookup(indexes, values, coordinates), outside


def read_at(point, path, tables, loads, key):
    try:
        return at_point(tables[key], point, loads[key[0][0]])
    except ParseError as error:
        raise ParseError(f"{path}: {describe(key)}: {error}")


def corner_name(library):
    return library.rsplit("_", 1)[-1] if "_" in library else library


def point_of(corner, operating):
    load, clock_transitions, data_transitions = operating
    point = {"load": load}
    for role, transitions in (("clock", clock_transitions), ("data", data_transitions)):
        if corner not in transitions and "" not in transitions:
            raise ParseError(f"no {role} transition given for the {corner} corner")
        point[role] = transitions.get(corner, transitions.get(""))
    return point


def compare(reference_path, revised_path, operating=None, new_pins=()):
    reference, reference_directions, reference_loads, reference_units, library = arcs(reference_path)
    revised, revised_directions, revised_loads, revised_units, _ = arcs(revised_path)
    point = point_of(corner_name(library), operating) if operating else None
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
    added = []
    for key in sorted(set(revised) - set(reference)):
        if key[0][0] in new_pins:
            added.append(describe(key))
        else:
            problems.append(f"only in the revised file: {describe(key)}")
    for pin in new_pins:
        if not any(key[0][0] == pin for key in set(revised) - set(reference)):
            problems.append(f"pin {pin} was given as having new arcs, and has none")

    worst = {}
    counts = defaultdict(int)
    pins = defaultdict(set)
    reindexed = defaultdict(lambda: defaultdict(int))
    for key in sorted(set(reference) & set(revised)):
        pin, kind = key[0][0], key[0][1]
        group = group_of(pin)
        old = new = None
        if point:
            old, old_outside = read_at(point, reference_path, reference, reference_loads, key)
            new, new_outside = read_at(point, revised_path, revised, revised_loads, key)
            value = new - old
            how = "extrapolated" if old_outside or new_outside else "same"
        else:
            value, how = change(reference[key], revised[key])
        if value is None:
            problems.append(f"table dimensions differ: {describe(key)}")
            continue
        counts[(group, kind)] += 1
        pins[(group, kind)].add(pin)
        if how != "same":
            reindexed[(group, kind)][how] += 1
        if (group, kind) not in worst or abs(value) > abs(worst[(group, kind)][0]):
            worst[(group, kind)] = (value, key, old, new)
    return corner_name(library), point, worst, counts, pins, reindexed, problems, added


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


def describe_point(point):
    return (f"the operating point: {point['load']:g} fF load, {point['clock']:g} ps clock transition, "
            f"{point['data']:g} ps data transition")


def text_table(corner, reference_path, revised_path, point, worst, counts, reindexed):
    title = f"{corner}: {revised_path} against {reference_path} (revised less reference)"
    if point:
        title += f" at {describe_point(point)}"
    lines = [title, f"{'port group':<18} {'arc':<30} {'tables':>6} {'worst change':>13}  where"]
    for group, _ in GROUPS:
        for kind, unit in KINDS:
            if (group, kind) not in counts:
                continue
            value, key, old, new = worst[(group, kind)]
            if point:
                note = "".join(f"; {count} tables read past an end of an index"
                               for how, count in reindexed[(group, kind)].items() if how == "extrapolated")
            else:
                note = "".join(f"; {count} tables with other indexes, compared at {how}"
                               for how, count in sorted(reindexed[(group, kind)].items()))
            where = describe(key) if value else "no table changed"
            if point and value:
                where += f", {figure(old, unit).lstrip('+')} to {figure(new, unit).lstrip('+')}"
            lines.append(f"{group:<18} {kind:<30} {counts[(group, kind)]:>6} "
                         f"{figure(value, unit) + ' ' + unit:>13}  {where}{note}")
    return lines


# The document's table leaves out the pin limits, output capacitances and clock pulse checks, which the
# text table still gives.
DOCUMENT_KINDS = [(kind, unit) for kind, unit in KINDS
                  if kind not in ("pin limits", "output capacitance", "clock pulse width and period")]


def caption(results):
    if not results[0][1]:
        return "Worst change over every table entry at the index points that both views share"
    corners = [result[0] for result in results]
    clock_figures = "/".join(f"{result[1]['clock']:g}" for result in results)
    data_figures = "/".join(f"{result[1]['data']:g}" for result in results)
    return (f"Change at the operating point of {results[0][1]['load']:g} fF on each output, with clock and data "
            f"transitions of {clock_figures} ps and {data_figures} ps at the {'/'.join(corners)} corner"
            f"{'s' if len(corners) > 1 else ''}")


def rst_table(results):
    corners = [result[0] for result in results]
    lines = [f".. list-table:: {caption(results)}", "   :header-rows: 1", "",
             "   * - Port group", "     - Arc", "     - Pins"]
    lines += [f"     - {corner.capitalize()}" for corner in corners]
    for group, _ in GROUPS:
        for kind, unit in DOCUMENT_KINDS:
            present = [result for result in results if (group, kind) in result[3]]
            if not present:
                continue
            numbers_of_pins = sorted({len(result[4].get((group, kind), ())) for result in results})
            label = kind[0].upper() + kind[1:] + (f" ({unit})" if unit else "")
            lines += [f"   * - {group}", f"     - {label}", f"     - {'/'.join(str(n) for n in numbers_of_pins)}"]
            for result in results:
                if (group, kind) in result[2]:
                    lines.append(f"     - {figure(result[2][(group, kind)][0], unit)}")
                else:
                    lines.append("     - none")
    return lines


# Default transitions at the pins in ps, rounded from what the timer gives with the constraints' driver
# (BUFx4_ASAP7_75t_R into 10 fF and the pin) on the release 1.1 views. The views carry no input transition.
# The clock's is its rising transition, since every arc of the block starts at a rising clock edge, and the
# data figure is the mean of rise and fall.
CLOCK_TRANSITIONS = "slow=55,typical=35,fast=24"
DATA_TRANSITIONS = "slow=44,typical=28,fast=20"


def per_corner(text, option):
    values = {}
    for item in text.split(","):
        corner, _, number = item.strip().rpartition("=")
        try:
            values[corner] = float(number)
        except ValueError:
            raise ParseError(f"{option}: '{item}' is neither a number nor CORNER=NUMBER")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="reference and revised Liberty file, one pair per corner")
    parser.add_argument("--rst", help="also write the worst changes as an RST table")
    parser.add_argument("--operating-point", action="store_true",
                        help="compare every table at one load and one clock and data transition instead of at "
                             "every entry")
    parser.add_argument("--new-arcs", action="append", default=[], metavar="PIN",
                        help="a pin whose arcs may be only in the revised file; each corner must have one")
    parser.add_argument("--load-ff", type=float, help="load on every output pin, in fF (default 10)")
    parser.add_argument("--clock-transition-ps",
                        help=f"transition at the clock pins, one figure or CORNER=PS,... (default {CLOCK_TRANSITIONS})")
    parser.add_argument("--data-transition-ps",
                        help=f"transition at the data input pins, as above (default {DATA_TRANSITIONS})")
    options = parser.parse_args()
    if len(options.files) % 2:
        print(f"CHECK {NAME} FAIL cannot run: files must come in pairs of reference and revised")
        return 2
    point_options = (options.load_ff, options.clock_transition_ps, options.data_transition_ps)
    if not options.operating_point and any(value is not None for value in point_options):
        print(f"CHECK {NAME} FAIL cannot run: --load-ff and the transitions need --operating-point")
        return 2

    results = []
    failures = []
    new_arcs = 0
    try:
        operating = None
        if options.operating_point:
            operating = (10.0 if options.load_ff is None else options.load_ff,
                         per_corner(options.clock_transition_ps or CLOCK_TRANSITIONS, "--clock-transition-ps"),
                         per_corner(options.data_transition_ps or DATA_TRANSITIONS, "--data-transition-ps"))
        for reference_path, revised_path in zip(options.files[0::2], options.files[1::2]):
            corner, point, worst, counts, pins, reindexed, problems, added = compare(
                reference_path, revised_path, operating, options.new_arcs)
            print("\n".join(text_table(corner, reference_path, revised_path, point, worst, counts, reindexed)))
            for arc in added:
                print(f"NEW {corner}: {arc}")
            new_arcs += len(added)
            for problem in problems:
                print(f"UNPAIRED {corner}: {problem}")
            failures += [f"{corner}: {problem}" for problem in problems]
            results.append((corner, point, worst, counts, pins))
            print()
    except (ParseError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"CHECK {NAME} FAIL cannot run: {error}")
        return 2

    if options.rst:
        with open(options.rst, "w") as out:
            out.write("\n".join(rst_table(results)) + "\n")
    arcs_compared = sum(sum(result[3].values()) for result in results)
    corners = ", ".join(result[0] for result in results)
    if failures:
        print(f"CHECK {NAME} FAIL {len(failures)} arcs or pins unpaired ({failures[0]}), "
              f"{arcs_compared} paired at {corners}")
        return 1
    where = "the operating point of " if operating else ""
    added = f", {new_arcs} new arcs of {', '.join(options.new_arcs)}" if new_arcs else ""
    print(f"CHECK {NAME} PASS every arc paired{added}, {arcs_compared} tables and figures compared at {where}{corners}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
