#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_patch import Library, Netlist, compile_function  # noqa: E402

NAME = "scan_equivalence"
TRUE = 1
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GATE_STYLES = ("latch_posedge", "latch_negedge", "latch_posedge_precontrol", "latch_negedge_precontrol",
               "latch_posedge_postcontrol", "latch_negedge_postcontrol")


class CheckError(Exception):
    pass


# LIBERTY
# The reader of the ECO's patch step gives directions and output functions. Registers, clock gates,
# clock pins and bus widths are read here on top of it.
class ScanLibrary(Library):
    def __init__(self, paths):
        self.register = {}                     # master -> ff group
        self.clock_pins = defaultdict(set)
        self.gate_pins = defaultdict(set)      # clock gate enable and test pins
        self.gate_style = {}
        self.bus_type = defaultdict(dict)      # master -> bus pin -> type
        self.type_width = {}
        super().__init__([])
        for path in paths:
            if not os.path.isfile(path):
                raise CheckError(f"missing Liberty file {path}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            if not re.search(r"^\s*library\s*\(", text, re.M) or text.count("{") != text.count("}"):
                raise CheckError(f"{path} is not a whole Liberty library")
            self.read(text)
            self.extend(path, text)

    def extend(self, path, text):
        cell = pin = type_name = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"type\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                type_name = match.group(1)
                continue
            match = re.match(r"bit_width\s*:\s*(\d+)", line)
            if match and type_name:
                self.type_width[type_name] = int(match.group(1))
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if match:
                self.register[cell] = {"state": match.group(1), "inverse": match.group(2)}
                continue
            if re.match(r"(latch|statetable)\s*\(", line) and self.kind.get(cell) != "gate":
                self.kind[cell] = "latch"
            match = re.match(r"(next_state|clocked_on|clear|preset|clear_preset_var[12]|function)\s*:\s*(.*)", line)
            if match:
                value = re.fullmatch(r"\"([^\"]*)\"\s*;?|(\w+)\s*;?", match.group(2))
                if not value:
                    raise CheckError(f"{path}: cell {cell}: unparsed line: {line}")
                if match.group(1) != "function":
                    self.register.setdefault(cell, {})[match.group(1)] = value.group(1) or value.group(2)
                continue
            match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", line)
            if match:
                self.gate_style[cell] = match.group(1)
            if pin and re.match(r"clock\s*:\s*true", line):
                self.clock_pins[cell].add(pin)
            if pin and re.match(r"clock_gate_(enable|test)_pin\s*:\s*true", line):
                self.gate_pins[cell].add(pin)
            match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                self.bus_type[cell][pin] = match.group(1)

    def width(self, master, pin):
        bus = self.bus_type[master].get(pin)
        if bus is None:
            return None
        if bus not in self.type_width:
            raise CheckError(f"{master}: no width for bus type {bus}")
        return self.type_width[bus]

    def signature(self, master):
        # Paired registers must have the same state model, or their state variables mean different things.
        outputs = tuple(sorted((pin, self.function[master].get(pin)) for pin in self.outputs(master)))
        return tuple(sorted(self.register[master].items())) + outputs


TABLES = {}


def truth_table(text):
    if text in TABLES:
        return TABLES[text]
    names, code = compile_function(text)
    rows = []
    for row in range(1 << len(names)):
        values = {name: (row >> index) & 1 for index, name in enumerate(names)}
        rows.append(eval(code, {}, values) & 1)
    TABLES[text] = (names, rows)
    return names, rows


# LOGIC GRAPH
# Both netlists are built into one graph of gates over shared sources (ports, register states, macro
# outputs). Each gate is reduced before it is stored: constants are folded, inverted inputs and repeated
# inputs are merged and inputs that the function does not depend on are dropped. A gate with the same
# function of the same inputs is stored once, so logic that the two netlists share becomes one node.
# With --separate-sides each netlist keeps its own gates, and every point with logic goes to the solver.
# Literals are DIMACS literals, and variable 1 is constant true.
class Graph:
    def __init__(self):
        self.count = 1
        self.sources = {}
        self.nodes = {}
        self.gates = {}          # variable -> (input variables, table)

    def source(self, key):
        if key not in self.sources:
            self.count += 1
            self.sources[key] = self.count
        return self.sources[key]

    def gate(self, table, literals, space=None):
        table = list(table)
        literals = list(literals)
        position = 0
        while position < len(literals):
            literal = literals[position]
            if abs(literal) == TRUE:
                table = cofactor(table, len(literals), position, 1 if literal > 0 else 0)
                del literals[position]
                continue
            if literal < 0:
                table = [table[row ^ (1 << position)] for row in range(len(table))]
                literals[position] = literal = -literal
            if literal in literals[:position]:
                table = merge(table, len(literals), position, literals.index(literal))
                del literals[position]
                continue
            position += 1

        # Support, once every constant is folded
        position = 0
        while position < len(literals):
            if not depends(table, position):
                table = cofactor(table, len(literals), position, 0)
                del literals[position]
                continue
            position += 1
        order = sorted(range(len(literals)), key=lambda index: literals[index])
        if order != list(range(len(literals))):
            table = [table[sum(((row >> new) & 1) << old for new, old in enumerate(order))]
                     for row in range(len(table))]
            literals = [literals[index] for index in order]
        if not literals:
            return TRUE if table[0] else -TRUE
        if len(literals) == 1:
            return literals[0] if table[1] else -literals[0]
        sign = 1
        if table[0]:
            table = [1 - value for value in table]
            sign = -1
        key = (space, tuple(literals), tuple(table))
        if key not in self.nodes:
            self.count += 1
            self.nodes[key] = self.count
            self.gates[self.count] = key[1:]
        return sign * self.nodes[key]

    def clauses(self, roots):
        seen = set()
        support = set()
        pending = [abs(root) for root in roots]
        result = [[TRUE]]
        while pending:
            variable = pending.pop()
            if variable in seen:
                continue
            if variable not in self.gates:
                support.add(variable)
                continue
            seen.add(variable)
            inputs, table = self.gates[variable]
            pending.extend(inputs)
            for row, value in enumerate(table):
                clause = [(-literal if (row >> index) & 1 else literal) for index, literal in enumerate(inputs)]
                clause.append(variable if value else -variable)
                result.append(clause)
        return result, len(seen), support


def cofactor(table, width, position, value):
    low = (1 << position) - 1
    return [table[((row >> position) << (position + 1)) | (value << position) | (row & low)]
            for row in range(1 << (width - 1))]


def merge(table, width, position, kept):
    low = (1 << position) - 1
    kept_reduced = kept if kept < position else kept - 1
    result = []
    for row in range(1 << (width - 1)):
        value = (row >> kept_reduced) & 1
        result.append(table[((row >> position) << (position + 1)) | (value << position) | (row & low)])
    return result


def restrict(names, table, value_of):
    # Known constants folded in, and inputs that the rest does not depend on dropped.
    names = list(names)
    position = 0
    while position < len(names):
        value = value_of(names[position])
        if value is not None:
            table = cofactor(table, len(names), position, value)
            del names[position]
            continue
        position += 1
    position = 0
    while position < len(names):
        if not depends(table, position):
            table = cofactor(table, len(names), position, 0)
            del names[position]
            continue
        position += 1
    return names, table


def depends(table, position):
    bit = 1 << position
    return any(table[row] != table[row | bit] for row in range(len(table)) if not row & bit)


# DESIGN
class Design:
    def __init__(self, label, path, library, graph, holds, space=None):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing or empty netlist {path}")
        text = open(path).read()
        modules = len(re.findall(r"^\s*module\s", text, re.M))
        if modules != 1:
            raise CheckError(f"{path} holds {modules} modules, not one flat module")
        if not re.search(r"\bendmodule\s*$", text):
            raise CheckError(f"{path} does not end with endmodule")
        try:
            self.netlist = Netlist(path)
        except SystemExit as stop:
            raise CheckError(f"{path}: {stop}")
        self.label = label
        self.library = library
        self.graph = graph
        self.holds = holds
        self.space = space
        self.value = {}
        self.driver = {}
        self.open_pins = []
        self.undriven = []
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.ignored = 0
        for port in holds:
            if port not in self.netlist.inputs:
                raise CheckError(f"{path}: held port {port} is not an input")

        # Instances by kind
        for instance, master in self.netlist.cells.items():
            pins = self.netlist.pins[instance]
            if PHYSICAL.match(master):
                if pins:
                    raise CheckError(f"{path}: physical cell {instance} ({master}) has signal pins")
                self.ignored += 1
                continue
            kind = library.kind.get(master)
            if kind is None:
                raise CheckError(f"{path}: no Liberty view for {master} ({instance})")
            if kind == "latch":
                raise CheckError(f"{path}: latch {instance} ({master}) is not modelled")
            if kind == "flop":
                for field in ("state", "inverse", "next_state", "clocked_on"):
                    if field not in library.register.get(master, {}):
                        raise CheckError(f"{master}: Liberty ff group without {field}")
                self.registers[instance] = master
            elif kind == "gate":
                if library.gate_style.get(master) not in GATE_STYLES or not library.gate_pins[master]:
                    raise CheckError(f"{master}: clock gate style {library.gate_style.get(master)} is not modelled")
                self.gates[instance] = master
            elif kind == "macro":
                self.macros[instance] = master
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base not in library.direction[master]:
                    raise CheckError(f"{path}: {instance} ({master}) has no pin {base}")
                width = library.width(master, base)
                if width is not None and (base == pin) != (width == 1):
                    raise CheckError(f"{path}: bus pin {pin} of {instance} is not connected bit by bit")
                if library.is_output(master, pin):
                    if net in self.driver:
                        raise CheckError(f"{path}: net {net} has two drivers, {self.driver[net][0]} and {instance}")
                    self.driver[net] = (instance, pin)
        for port in self.netlist.inputs:
            if port in self.driver:
                raise CheckError(f"{path}: input port {port} is driven inside the block")
        self.constant = self.propagate()

    # Constants
    # Held ports and tie cells are carried forward through the logic first, so that an input that a
    # constant masks (D behind a scan mux with SE high) never pulls its cone into a point.
    def propagate(self):
        constant = {"1'b0": 0, "1'b1": 1}
        constant.update({port: int(value) for port, value in self.holds.items()})
        loads = defaultdict(list)
        pending = list(constant)
        for instance, master in self.netlist.cells.items():
            if self.library.kind.get(master) != "comb":
                continue
            inputs = 0
            for pin, net in self.netlist.pins[instance].items():
                if not self.library.is_output(master, pin):
                    loads[net].append(instance)
                    inputs += 1
            if not inputs:
                pending.extend(self.settle(instance, constant))
        while pending:
            net = pending.pop()
            for instance in loads.get(net, ()):
                pending.extend(self.settle(instance, constant))
        return constant

    def settle(self, instance, constant):
        master = self.netlist.cells[instance]
        connections = self.netlist.pins[instance]
        found = []
        for pin, net in connections.items():
            if not self.library.is_output(master, pin) or net in constant or pin not in self.library.function[master]:
                continue
            names, table = restrict(*truth_table(self.library.function[master][pin]),
                                    lambda name: constant.get(connections.get(name)))
            if not names:
                constant[net] = table[0]
                found.append(net)
        return found

    # Literals
    def open_input(self, instance, pin):
        # An open input is a source of its own netlist alone, so no point that depends on it is proved.
        self.open_pins.append(f"{instance}/{pin}")
        return self.graph.source(("open", self.label, instance, pin))

    def pin_literal(self, instance, pin):
        net = self.netlist.pins[instance].get(pin)
        return self.open_input(instance, pin) if net is None else self.net(net)

    def state_literal(self, instance, name):
        model = self.library.register[self.netlist.cells[instance]]
        state = self.graph.source(("register", instance))
        if name == model["state"]:
            return state
        if name == model["inverse"]:
            return -state
        return self.pin_literal(instance, name)

    def function_literal(self, instance, text):
        connections = self.netlist.pins[instance]
        names, table = restrict(*truth_table(text), lambda name: self.constant.get(connections.get(name)))
        return self.graph.gate(table, [self.state_literal(instance, name) for name in names], self.space)

    def leaf(self, net):
        if net in self.constant:
            return TRUE if self.constant[net] else -TRUE
        if net in self.netlist.inputs:
            return self.graph.source(("port", net))
        if net not in self.driver:
            self.undriven.append(net)
            return self.graph.source(("undriven", self.label, net))
        instance, pin = self.driver[net]
        master = self.netlist.cells[instance]
        kind = self.library.kind[master]
        if kind == "flop":
            return self.function_literal(instance, self.library.function[master][pin])
        if kind == "macro":
            return self.graph.source(("macro", instance, pin))
        # A clock gate output read as data is taken as a source of the gate's own name. Clock pins are
        # not compared, and the gate's enable is a compare point of its own.
        if kind == "gate":
            return self.graph.source(("gated clock", instance, pin))
        return None

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            literal = self.leaf(current)
            if literal is not None:
                self.value[current] = literal
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master = self.netlist.cells[instance]
            if pin not in self.library.function[master]:
                raise CheckError(f"{self.label}: {master} pin {pin} has no Liberty function")
            connections = self.netlist.pins[instance]
            names, table = restrict(*truth_table(self.library.function[master][pin]),
                                    lambda name: self.constant.get(connections.get(name)))
            missing = [connections[n] for n in names if n in connections and connections[n] not in self.value]
            if missing:
                if current in pending:
                    raise CheckError(f"{self.label}: combinational loop through {instance} ({current})")
                pending.add(current)
                stack.extend(missing)
                continue
            literals = [self.value[connections[n]] if n in connections else self.open_input(instance, n)
                        for n in names]
            self.value[current] = self.graph.gate(table, literals, self.space)
            pending.discard(current)
            stack.pop()
        return self.value[net]

    # Compare points
    # Registers by next state (and clear or preset where the cell has them), clock gates by enable,
    # macro inputs and output ports. Clock pins of registers, gates and macros are never compared. A
    # clock gate's enable is the OR of the pins that its Liberty marks as enable and test pins, as the
    # latch of an integrated gate sees them.
    def points(self):
        found = {}
        for instance, master in self.registers.items():
            model = self.library.register[master]
            found[("register", instance)] = ("next state", lambda i=instance, t=model["next_state"]:
                                                self.function_literal(i, t))
            for field in ("clear", "preset"):
                if field in model:
                    found[(f"register {field}", instance)] = (field, lambda i=instance, t=model[field]:
                                                               self.function_literal(i, t))
        for instance, master in self.gates.items():
            pins = sorted(self.library.gate_pins[master])
            found[("clock gate", instance)] = ("enable", lambda i=instance, p=pins: self.graph.gate(
                [0] + [1] * ((1 << len(p)) - 1), [self.pin_literal(i, pin) for pin in p], self.space))
        for instance, master in self.macros.items():
            for pin, net in self.netlist.pins[instance].items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if self.library.is_output(master, pin) or base in self.library.clock_pins[master]:
                    continue
                found[("macro input", instance, pin)] = ("pin", lambda n=net: self.net(n))
        for port in self.netlist.outputs:
            found[("output", port)] = ("port", lambda n=port: self.net(n))
        return found


def point_name(key):
    return "/".join(key[1:])


def describe(key):
    return f"{key[0]} {point_name(key)}"


# SAT MITER
# A point whose two sides reduce to the same literal is equal by construction. Every other point gets a
# miter of its own over its two cones, and only an unsatisfiable answer counts as equal.
def solve(graph, key, reference, revised, path, solver, timeout, deadline):
    timeout = min(timeout, int(deadline - time.time()))
    if timeout <= 0:
        return key, "undecided", "time limit of the check reached", 0
    clauses, size, support = graph.clauses([reference, revised])
    clauses.append([reference, revised])
    clauses.append([-reference, -revised])
    with open(path, "w") as handle:
        handle.write(f"p cnf {graph.count} {len(clauses)}\n")
        for clause in clauses:
            handle.write(" ".join(map(str, clause)) + " 0\n")
    try:
        result = subprocess.run(solver + [f"-T:{timeout}", "-dimacs", path], capture_output=True, text=True,
                                timeout=timeout + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return key, "undecided", f"{error}", size
    first = result.stdout.split("\n", 1)[0].strip()
    if first in ("s UNSATISFIABLE", "unsat"):
        return key, "equal", "", size
    if first in ("s SATISFIABLE", "sat"):
        model = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                model.update(int(token) for token in line.split()[1:] if abs(int(token)) in support)
        return key, "different", model, size
    return key, "undecided", (first or result.stderr.strip() or f"exit {result.returncode}")[:200], size


# A register's value is that of its cell's state variable (IQN in the kit's scan flops).
def counterexample(graph, model):
    names = {variable: key for key, variable in graph.sources.items()}
    shown = []
    for literal in sorted(model, key=abs):
        key = names.get(abs(literal))
        if key is not None:
            shown.append(f"{'/'.join(str(part) for part in key[1:])}={1 if literal > 0 else 0}")
    return shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one point's miter")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for the whole check")
    parser.add_argument("--separate-sides", action="store_true", help="share no gates between the netlists")
    parser.add_argument("--expect-different", action="append", default=[], metavar="POINT",
                        help="register, port or macro instance/pin that must differ, with the reason in the caller")
    options = parser.parse_args()
    start = time.time()
    os.makedirs(os.path.join(options.work, "miters"), exist_ok=True)
    report = open(os.path.join(options.work, "report.txt"), "w")

    def say(line):
        print(line, flush=True)
        report.write(line + "\n")

    def finish(status, text):
        say(f"CHECK {NAME} {'PASS' if status == 0 else 'FAIL'} {text}")
        report.close()
        return status

    try:
        holds = {}
        for hold in options.hold:
            port, _, value = hold.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--hold {hold}: the value must be 0 or 1")
            holds[port] = value == "1"

        # READ
        library = ScanLibrary(options.lib)
        graph = Graph()
        reference = Design("reference", options.reference, library, graph, holds,
                           "reference" if options.separate_sides else None)
        revised = Design("revised", options.revised, library, graph, holds,
                         "revised" if options.separate_sides else None)
        say(f"read {len(options.lib)} Liberty files in {time.time() - start:.0f} s")
        for design in (reference, revised):
            say(f"{design.label}: {len(design.netlist.cells)} instances, {len(design.registers)} registers, "
                f"{len(design.gates)} clock gates, {len(design.macros)} macros, {design.ignored} physical cells ignored")

        # PAIRING
        unpaired = []
        for what, first, second in (("input port", reference.netlist.inputs, revised.netlist.inputs),
                                    ("output port", reference.netlist.outputs, revised.netlist.outputs),
                                    ("register", reference.registers, revised.registers),
                                    ("clock gate", reference.gates, revised.gates),
                                    ("macro", reference.macros, revised.macros)):
            unpaired += [f"{what} {name} only in the reference" for name in sorted(set(first) - set(second))]
            unpaired += [f"{what} {name} only in the revised netlist" for name in sorted(set(second) - set(first))]
        for instance in sorted(set(reference.registers) & set(revised.registers)):
            if library.signature(reference.registers[instance]) != library.signature(revised.registers[instance]):
                unpaired.append(f"register {instance} changes its state model "
                                f"({reference.registers[instance]} to {revised.registers[instance]})")
        for instance in sorted(set(reference.macros) & set(revised.macros)):
            if reference.macros[instance] != revised.macros[instance]:
                unpaired.append(f"macro {instance} changes from {reference.macros[instance]} to "
                                f"{revised.macros[instance]}")
        if unpaired:
            for line in unpaired[:50]:
                say(f"UNPAIRED {line}")
            return finish(1, f"{len(unpaired)} unpaired or changed objects, first: {unpaired[0]}")
        say(f"paired: {len(reference.registers)} registers by instance name, {len(reference.gates)} clock gates, "
            f"{len(reference.macros)} macros, {len(reference.netlist.inputs)} inputs, "
            f"{len(reference.netlist.outputs)} outputs")

        # COMPARE POINTS
        reference_points = reference.points()
        revised_points = revised.points()
        keys = sorted(set(reference_points) | set(revised_points))
        counts = defaultdict(int)
        literals = {}
        for key in keys:
            counts[key[0]] += 1
            sides = []
            for design, points in ((reference, reference_points), (revised, revised_points)):
                if key in points:
                    sides.append(points[key][1]())
                else:
                    sides.append(design.open_input(key[1], "/".join(key[2:]) or key[0]))
            literals[key] = tuple(sides)
        say("compare points: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
        for design in (reference, revised):
            if design.open_pins:
                say(f"{design.label}: {len(design.open_pins)} open inputs in compared cones, first "
                    f"{design.open_pins[0]}")
            if design.undriven:
                say(f"{design.label}: {len(design.undriven)} undriven nets in compared cones, first "
                    f"{design.undriven[0]}")
        expected = set()
        for name in options.expect_different:
            matched = [key for key in keys if point_name(key) == name]
            if not matched:
                raise CheckError(f"--expect-different {name} is no compare point")
            expected.update(matched)
        structural = [key for key in keys if literals[key][0] == literals[key][1]]
        remaining = [key for key in keys if literals[key][0] != literals[key][1]]
        say(f"equal by structure: {len(structural)}, miters to solve: {len(remaining)} "
            f"(graph of {len(graph.gates)} gates and {len(graph.sources)} sources, {time.time() - start:.0f} s)")

        # PROOF
        results = {}
        with ThreadPoolExecutor(max_workers=options.threads) as pool:
            jobs = []
            for index, key in enumerate(remaining):
                path = os.path.join(options.work, "miters", f"point{index}.cnf")
                jobs.append(pool.submit(solve, graph, key, *literals[key], path, options.solver.split(),
                                        options.timeout, start + options.time_limit))
            for job in jobs:
                key, verdict, detail, size = job.result()
                results[key] = (verdict, detail, size)

        different = [key for key in remaining if results[key][0] == "different"]
        undecided = [key for key in remaining if results[key][0] == "undecided"]
        equal = len(remaining) - len(different) - len(undecided)
        for key in different:
            shown = counterexample(graph, results[key][1])
            say(f"DIFFERENT{' (expected)' if key in expected else ''} {describe(key)} "
                f"({results[key][2]} gates in the miter), counterexample: "
                f"{' '.join(shown[:12])}{' ...' if len(shown) > 12 else ''}")
        for key in undecided:
            say(f"UNDECIDED {describe(key)}: {results[key][1]}")
        unexpected = [key for key in different if key not in expected]
        not_seen = sorted(expected - set(different) - set(undecided))
        for key in not_seen:
            say(f"EQUAL, BUT EXPECTED TO DIFFER {describe(key)}")

        # RESULT
        held = ", ".join(f"{port}={int(value)}" for port, value in sorted(holds.items())) or "nothing held"
        elapsed = time.time() - start
        summary = f"{len(keys)} points with {held}: {len(structural)} equal by structure, {equal} by SAT"
        if expected:
            summary += f", {len(expected) - len(not_seen)} of {len(expected)} listed points differ as expected"
        if unexpected:
            names = ", ".join(describe(key) for key in unexpected[:5])
            more = f" and {len(unexpected) - 5} more" if len(unexpected) > 5 else ""
            return finish(1, f"differing {len(unexpected)}: {names}{more}; undecided {len(undecided)}; "
                             f"{summary}, {elapsed:.0f} s")
        if undecided:
            return finish(2, f"undecided {len(undecided)}: {describe(undecided[0])} first; "
                             f"{summary}, {elapsed:.0f} s")
        if not_seen:
            return finish(1, f"listed but equal {len(not_seen)}: {describe(not_seen[0])} first; "
                             f"{summary}, {elapsed:.0f} s")
        return finish(0, f"{summary}, {len(reference.registers)} registers paired, {elapsed:.0f} s")
    except CheckError as error:
        return finish(2, f"cannot run: {error}")
    except (OSError, UnicodeDecodeError, ValueError, KeyError) as error:
        return finish(2, f"cannot run: {type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
