#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# NETLIST READER
# Both netlists are flat structural Verilog: port and wire declarations and cell instances with named
# connections. Escaped names lose their backslash, as the layout database spells them.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bh][0-9a-fA-F]+|\S")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(statement)]
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "wire", "inout"):
                self.declare(tokens)
                continue
            if tokens[0] == "assign":
                sys.exit(f"eco: assign statements are not read: {' '.join(tokens)}")
            master, instance = tokens[0], tokens[1]
            connections = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    close = tokens.index(")", position + 3)
                    inside = [t for t in tokens[position + 3:close] if t not in ("{", "}", ",")]
                    if len(inside) == 1:
                        connections[pin] = inside[0]
                    elif inside:
                        # A concatenation lists the bus from its highest bit down.
                        for offset, net in enumerate(inside):
                            connections[f"{pin}[{len(inside) - 1 - offset}]"] = net
                    position = close + 1
                else:
                    position += 1
            self.cells[instance] = master
            self.pins[instance] = connections

    def declare(self, tokens):
        kind = tokens[0]
        width = None
        names = []
        for token in tokens[1:]:
            if token.startswith("["):
                high, low = map(int, token[1:-1].split(":"))
                width = (high, low)
            elif token != ",":
                names.append(token)
        if kind not in ("input", "output"):
            return
        for name in names:
            if width is None:
                bits = [name]
            else:
                step = -1 if width[0] >= width[1] else 1
                bits = [f"{name}[{i}]" for i in range(width[0], width[1] + step, step)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)


# LIBERTY READER
# Pin directions and output functions of every cell; sequential cells and clock gates by their groups.
class Library:
    def __init__(self, paths):
        self.direction = defaultdict(dict)   # master -> pin -> input/output/internal
        self.function = defaultdict(dict)    # master -> output pin -> function text
        self.kind = {}                       # master -> comb / flop / gate / macro
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        cell = None
        pin = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                self.kind[cell] = "comb"
                if cell.startswith(("fakeram", "fakeregfile")):
                    self.kind[cell] = "macro"
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if line.startswith("ff ") or line.startswith("ff("):
                self.kind[cell] = "flop"
            if line.startswith("clock_gating_integrated_cell"):
                self.kind[cell] = "gate"
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                self.direction[cell][pin] = match.group(1)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                self.function[cell][pin] = match.group(1)

    def outputs(self, master):
        return [p for p, d in self.direction[master].items() if d == "output"]

    def is_output(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return self.direction[master].get(base) == "output"


def compile_function(text):
    # Liberty: ! before *, * before +; Python's ~, & and | keep that order.
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<function>", "eval")


# REGISTER NAMES
# Synthesis appends the register's type ($_DFF_P_, $_SDFF_PP0_ and so on), which can change with the
# next-state function. Registers pair by the RTL name alone.
def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# SIMULATION
# Every net gets a signature: its values over a set of input patterns, as one integer. The inputs are
# the ports, the register states and the macro outputs, paired by name between the two netlists. Half of
# the patterns draw each bus from a pool of two values, so that wide equality compares (the tag and
# signature matches) come out true often enough to be told apart from a constant.
class Simulator:
    def __init__(self, netlist, library, sources, width, constants):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.value = {}
        self.driver = {}
        self.compiled = {}
        self.state_of = {}
        self.order = {}          # combinational instance -> position in evaluation order
        self.loads = defaultdict(list)
        for instance, master in netlist.cells.items():
            kind = library.kind.get(master)
            if kind is None:
                sys.exit(f"eco: no Liberty view for {master} ({instance})")
            for pin, net in netlist.pins[instance].items():
                if library.is_output(master, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for net, value in constants.items():
            self.value[net] = value
        for net in netlist.inputs:
            self.value.setdefault(net, sources(("port", net)))
        for instance, master in netlist.cells.items():
            kind = library.kind[master]
            if kind == "flop":
                state = sources(("register", register_name(instance)))
                self.state_of[instance] = state
                for pin, net in netlist.pins[instance].items():
                    if pin == "QN":
                        self.value[net] = ~state & self.mask
                    elif pin == "Q":
                        self.value[net] = state
            elif kind == "macro":
                for pin, net in netlist.pins[instance].items():
                    if library.is_output(master, pin):
                        self.value[net] = sources(("macro", instance, pin))

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master = self.netlist.cells[instance]
            kind = self.library.kind[master]
            if kind == "gate":
                # A clock gate's output is a clock, which no data cone reads.
                self.value[current] = 0
                stack.pop()
                continue
            if kind != "comb":
                sys.exit(f"eco: net {current} driven by {kind} {instance}")
            names, code = self.compiled.setdefault((master, pin), compile_function(self.library.function[master][pin]))
            connections = self.netlist.pins[instance]
            missing = [connections[n] for n in names if n in connections and connections[n] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            arguments = {n: self.value.get(connections.get(n), 0) for n in names}
            self.value[current] = eval(code, {}, arguments) & self.mask
            self.order.setdefault(instance, len(self.order))
            stack.pop()
        return self.value[net]

    def fanout_cone(self, net, limit):
        # Combinational instances behind a net, in evaluation order; None past the limit.
        found = set()
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            for instance, _ in self.loads.get(current, ()):
                master = self.netlist.cells[instance]
                if self.library.kind[master] != "comb" or instance in found:
                    continue
                found.add(instance)
                if len(found) > limit:
                    return None
                for pin, output in self.netlist.pins[instance].items():
                    if self.library.is_output(master, pin) and output not in seen:
                        seen.add(output)
                        pending.append(output)
        return sorted(found, key=lambda instance: self.order.get(instance, 0))

    def forced(self, net, value, cone, values=None):
        # Values of the cone's nets with one net forced, the rest of the design unchanged.
        values = dict(values or {})
        if net is not None:
            values[net] = value
        for instance in cone:
            master = self.netlist.cells[instance]
            connections = self.netlist.pins[instance]
            for pin, output in connections.items():
                if not self.library.is_output(master, pin):
                    continue
                names, code = self.compiled.setdefault((master, pin), compile_function(self.library.function[master][pin]))
                arguments = {n: values.get(connections.get(n), self.value.get(connections.get(n), 0)) for n in names}
                values[output] = eval(code, {}, arguments) & self.mask
        return values

    def gate_outputs(self, instance, pin, value):
        # Outputs of one gate with one of its inputs forced.
        master = self.netlist.cells[instance]
        connections = self.netlist.pins[instance]
        values = {}
        for output_pin, output in connections.items():
            if not self.library.is_output(master, output_pin):
                continue
            names, code = self.compiled.setdefault((master, output_pin),
                                                   compile_function(self.library.function[master][output_pin]))
            arguments = {n: (value if n == pin else self.value.get(connections.get(n), 0)) for n in names}
            values[output] = eval(code, {}, arguments) & self.mask
        return values


# PROOF
# Each change is proved before it is kept: the changed released logic and the new synthesis, over the
# same register states, macro outputs and ports, must agree at every compare point behind the change.
# The miter goes to a SAT solver as DIMACS, and only an unsatisfiable answer counts.
class Prover:
    def __init__(self, library, sides, solver):
        self.library = library
        self.sides = sides            # side -> function(net) giving ("source", key) / ("const", v) / ("gate", master, pin, inputs)
        self.solver = solver
        self.clauses = []
        self.count = 0
        self.literal = {}
        self.tables = {}

    def new_variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if ("source", key) not in self.literal:
            self.literal[("source", key)] = self.new_variable()
        return self.literal[("source", key)]

    def table(self, master, pin):
        if (master, pin) not in self.tables:
            names, code = compile_function(self.library.function[master][pin])
            rows = []
            for row in range(1 << len(names)):
                values = {name: (row >> index) & 1 for index, name in enumerate(names)}
                rows.append(eval(code, {}, values) & 1)
            self.tables[(master, pin)] = (names, rows)
        return self.tables[(master, pin)]

    def net(self, side, net):
        key = (side, net)
        if key in self.literal:
            return self.literal[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.literal:
                stack.pop()
                continue
            kind = self.sides[side](current)
            if kind[0] == "source":
                self.literal[(side, current)] = self.source(kind[1])
            elif kind[0] == "negated":
                self.literal[(side, current)] = -self.source(kind[1])
            elif kind[0] == "alias":
                target = (side, kind[1])
                if target not in self.literal:
                    stack.append(kind[1])
                    continue
                self.literal[(side, current)] = self.literal[target]
            elif kind[0] == "const":
                variable = self.new_variable()
                self.clauses.append([variable if kind[1] else -variable])
                self.literal[(side, current)] = variable
            else:
                _, master, pin, inputs = kind
                names, rows = self.table(master, pin)
                missing = [inputs[name] for name in names if (side, inputs[name]) not in self.literal]
                if missing:
                    stack.extend(missing)
                    continue
                output = self.new_variable()
                literals = [self.literal[(side, inputs[name])] for name in names]
                for row, value in enumerate(rows):
                    clause = [(-literal if (row >> index) & 1 else literal) for index, literal in enumerate(literals)]
                    clause.append(output if value else -output)
                    self.clauses.append(clause)
                self.literal[(side, current)] = output
            stack.pop()
        return self.literal[key]

    def equal(self, pairs, work):
        differences = []
        for old_net, new_net in pairs:
            a = self.net("old", old_net)
            b = self.net("new", new_net)
            d = self.new_variable()
            self.clauses += [[-d, a, b], [-d, -a, -b], [d, -a, b], [d, a, -b]]
            differences.append(d)
        self.clauses.append(differences)
        with open(work, "w") as handle:
            handle.write(f"p cnf {self.count} {len(self.clauses)}\n")
            for clause in self.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(self.solver + [work], capture_output=True, text=True)
        first = result.stdout.split("\n", 1)[0].strip()
        return first in ("s UNSATISFIABLE", "unsat")


def main():
    # Set orders follow string hashing, so the patch repeats exactly only with a fixed hash seed.
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED="0"))
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the database to change")
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--patterns", type=int, default=6144)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=8, help="levels searched back from a compare point")
    parser.add_argument("--tries", type=int, default=40, help="fixes weighed in each round")
    parser.add_argument("--choices", type=int, default=6, help="new nets tried for each fix")
    parser.add_argument("--solver", default="z3 -T:300 -dimacs", help="SAT solver on a DIMACS file")
    parser.add_argument("--work", default=None, help="folder for the solver's files (the report's by default)")
    parser.add_argument("--cone-limit", type=int, default=4000, help="largest fan-out cone tried")
    parser.add_argument("--tcl", required=True, help="patch, as Tcl lists for the layout script")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    library = Library(options.lib)
    old = Netlist(options.old)
    new = Netlist(options.new)
    released_pins = {instance: dict(pins) for instance, pins in old.pins.items()}
    report = open(options.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # REGISTER PAIRING
    def registers(netlist):
        found = {}
        for instance, master in netlist.cells.items():
            if library.kind.get(master) == "flop":
                found[register_name(instance)] = instance
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    say(f"registers: {len(old_registers)} released, {len(new_registers)} new, "
        f"{len(added)} added, {len(removed)} removed")
    if added or removed:
        for name in added[:20]:
            say(f"  added register {name}")
        for name in removed[:20]:
            say(f"  removed register {name}")
        say("ECO STOPPED: a register would be added or removed")
        report.close()
        return 2
    renamed = sum(1 for name in old_registers if old_registers[name] != new_registers[name])
    say(f"registers paired by RTL name: {len(old_registers)}, with a changed type suffix: {renamed}")

    for label, netlist in (("released", old), ("new", new)):
        for instance, master in netlist.cells.items():
            if library.kind.get(master) == "macro" and instance not in (old.cells if label == "new" else new.cells):
                say(f"ECO STOPPED: macro {instance} only in the {label} netlist")
                return 2

    # SIGNATURES
    # A third of the patterns are random. In another third each bus takes bit i of one of two pool
    # values, and in the last third every bit of a bus takes one value, 0 or 1. Buses then agree often
    # enough that wide equality compares, also between slices at different offsets, are seen true.
    width = options.patterns
    generator = random.Random(options.seed)
    by_index = 0
    uniform = 0
    for bit in range(width):
        if bit % 3 == 1:
            by_index |= 1 << bit
        elif bit % 3 == 2:
            uniform |= 1 << bit
    pool_choice = {}
    pool_values = [generator.getrandbits(1024) for _ in range(2)]
    cache = {}

    def sources(key):
        if key in cache:
            return cache[key]
        if key[0] == "macro":
            bus, index = bus_of(f"{key[1]}/{key[2]}")
        else:
            bus, index = bus_of(key[1])
        if bus not in pool_choice:
            pool_choice[bus] = generator.getrandbits(width)
        choice = pool_choice[bus]
        pooled_value = 0
        if (pool_values[0] >> index) & 1:
            pooled_value |= ~choice
        if (pool_values[1] >> index) & 1:
            pooled_value |= choice
        value = generator.getrandbits(width) & ~(by_index | uniform)
        value |= pooled_value & by_index
        value |= choice & uniform
        value &= (1 << width) - 1
        cache[key] = value
        return value

    mask = (1 << width) - 1
    constants = {}
    for hold in options.hold:
        port, value = hold.split("=")
        constants[port] = mask if value == "1" else 0
    old_sim = Simulator(old, library, sources, width, constants)
    new_sim = Simulator(new, library, sources, width, constants)

    # COMPARE POINTS
    # Register D inputs, clock-gate enables, macro inputs and output ports, each paired by name.
    def compare_points(netlist, names_by_register):
        points = {}
        for instance, master in netlist.cells.items():
            kind = library.kind[master]
            pins = netlist.pins[instance]
            if kind == "flop":
                points[("D", register_name(instance))] = (instance, "D", pins.get("D"))
            elif kind == "gate":
                points[("ENA", instance)] = (instance, "ENA", pins.get("ENA"))
            elif kind == "macro":
                for pin, net in pins.items():
                    if not library.is_output(master, pin) and not re.match(r"(clk|rclk|wclk)$", pin):
                        points[("macro", instance, pin)] = (instance, pin, net)
        return points

    old_points = compare_points(old, old_registers)
    new_points = compare_points(new, new_registers)
    if set(old_points) != set(new_points):
        difference = sorted(set(old_points) ^ set(new_points))[:10]
        say(f"ECO STOPPED: compare points differ: {difference}")
        return 2
    for port in old.outputs:
        if port.startswith("scan_out"):
            continue
        if old_sim.net(port) != new_sim.net(port):
            say(f"ECO STOPPED: output {port} changes, and ports are not patched")
            return 2

    changed = []
    for key in sorted(old_points):
        old_net = old_points[key][2]
        new_net = new_points[key][2]
        if old_sim.net(old_net) != new_sim.net(new_net):
            changed.append(key)
    say(f"compare points: {len(old_points)}, changed: {len(changed)}")

    # CUT POINTS
    # A net of the new synthesis whose signature equals that of a released net is taken from the
    # released netlist. Constant signatures are not trusted, since they may be rare events.
    def signature_index():
        index = defaultdict(list)
        for net in set(old_sim.driver) | set(old.inputs):
            signature = old_sim.net(net)
            if signature not in (0, mask):
                index[signature].append(net)
        for signature in index:
            index[signature].sort(key=lambda net: depth_key(old, old_sim, net))
        return index

    by_signature = signature_index()
    new_cells = []
    new_nets = {}
    mapped = {}

    def released_equal(net, forbidden):
        for candidate in by_signature.get(new_sim.net(net), ()):
            if candidate not in forbidden:
                return candidate
        return None

    def cost(net, forbidden, seen):
        # Gates that realise() would add for a net, without adding them.
        if net in mapped or net in seen or released_equal(net, forbidden) is not None:
            return 0
        if net not in new_sim.driver:
            return 10 ** 6
        instance, _ = new_sim.driver[net]
        master = new.cells[instance]
        if library.kind[master] != "comb":
            return 10 ** 6
        seen.add(net)
        total = 1
        for pin, input_net in new.pins[instance].items():
            if not library.is_output(master, pin):
                total += cost(input_net, forbidden, seen)
        return total

    def realise(net, forbidden=frozenset(), verify=False):
        if net in mapped:
            return mapped[net]
        if verify:
            # Each cut is proved on its own: a signature alone can hide a rare difference.
            equal = None
            for candidate in by_signature.get(new_sim.net(net), ()):
                if candidate not in forbidden and prove_nets(candidate, net):
                    equal = candidate
                    break
        else:
            equal = released_equal(net, forbidden)
        if equal is not None:
            mapped[net] = equal
            return equal
        if net not in new_sim.driver:
            sys.exit(f"eco: new net {net} has no driver and no released equal")
        instance, pin = new_sim.driver[net]
        master = new.cells[instance]
        if library.kind[master] != "comb":
            sys.exit(f"eco: new net {net} comes from {master} {instance} and has no released equal")
        eco_net = f"eco_net_{len(new_nets)}"
        new_nets[net] = eco_net
        mapped[net] = eco_net
        index = len(new_cells)
        new_cells.append([f"eco_cell_{index}", master, {}, instance])
        for cell_pin, cell_net in new.pins[instance].items():
            if library.is_output(master, cell_pin):
                new_cells[index][2][cell_pin] = eco_net if cell_pin == pin else None
            else:
                new_cells[index][2][cell_pin] = realise(cell_net, forbidden, verify)
        return eco_net

    # RECTIFICATION
    # The patch is first sought as a new driver for one released net, or for one input pin of a released
    # gate: a net or pin that, given a new function, puts every compare point behind it right. The new
    # function is taken from a net of the new synthesis, so that the decode is rebuilt and the compares,
    # multiplexers and incrementers behind it are kept. What no such net or pin mends is rebuilt at the
    # compare point.
    point_of_pin = {(instance, pin): key for key, (instance, pin, _) in old_points.items()}
    new_point_value = {key: new_sim.net(new_points[key][2]) for key in old_points}
    remaining = set(changed)
    reconnect = []

    def judge(cone, forced_values, points):
        # The function that the forced net or pin needs (ones, care) or None.
        need_one = 0
        need_zero = 0
        for point in points:
            point_net = old_points[point][2]
            target = new_point_value[point]
            off_low = forced_values[0].get(point_net, old_sim.value[point_net]) ^ target
            off_high = forced_values[1].get(point_net, old_sim.value[point_net]) ^ target
            if off_low & off_high:
                return None
            need_one |= off_low
            need_zero |= off_high
        if need_one & need_zero:
            return None
        return need_one, need_one | need_zero

    def protected(outputs):
        # Scan, clock and scan-enable pins of registers, clock gates and SRAMs lie outside the compare
        # points, so no change may reach them: a scan chain that runs through a shared buffer stays as it was.
        return any(library.kind[old.cells[instance]] in ("flop", "gate", "macro") and (instance, pin) not in point_of_pin
                   for n in outputs for instance, pin in old_sim.loads.get(n, ()))

    def reaches(outputs):
        return [point_of_pin[load] for n in outputs for load in old_sim.loads.get(n, ()) if load in point_of_pin]

    points_of = {}
    fan_in_cache = {}
    level_cache = {}

    def new_fan_in(net):
        # Nets of the new synthesis in the combinational fan-in of a net, the net included.
        if net in fan_in_cache:
            return fan_in_cache[net]
        found = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in found:
                continue
            found.add(current)
            if current not in new_sim.driver:
                continue
            instance, _ = new_sim.driver[current]
            master = new.cells[instance]
            if library.kind[master] != "comb":
                continue
            for pin, input_net in new.pins[instance].items():
                if not library.is_output(master, pin):
                    pending.append(input_net)
        fan_in_cache[net] = found
        return found

    def new_level(net):
        if net in level_cache:
            return level_cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level_cache:
                stack.pop()
                continue
            driver = new_sim.driver.get(current)
            if driver is None or library.kind[new.cells[driver[0]]] != "comb":
                level_cache[current] = 0
                stack.pop()
                continue
            master = new.cells[driver[0]]
            inputs = [n for p, n in new.pins[driver[0]].items() if not library.is_output(master, p)]
            missing = [n for n in inputs if n not in level_cache]
            if missing:
                stack.extend(missing)
                continue
            level_cache[current] = 1 + max((level_cache[n] for n in inputs), default=0)
            stack.pop()
        return level_cache[net]

    two_input = (("OR2x2_ASAP7_75t_R", lambda a, b: a | b), ("AND2x2_ASAP7_75t_R", lambda a, b: a & b),
                 ("XOR2x2_ASAP7_75t_R", lambda a, b: a ^ b))
    net_override = {}
    point_override = {}

    def describe_candidate(candidate):
        if isinstance(candidate, tuple):
            return f"{candidate[1]} of {candidate[2]} and {candidate[3]}"
        return f"new net {candidate}"

    touched_points = set()
    proofs_failed = [0]
    input_ports = set(old.inputs)
    work = options.work or os.path.dirname(os.path.abspath(options.report))

    def describe(netlist, simulator, net, side):
        if side == "old" and net in net_override:
            return ("alias", net_override[net])
        if side == "old" and net.startswith("eco_net_"):
            for name, master, connections, source in new_cells:
                for pin, cell_net in connections.items():
                    if cell_net == net and library.is_output(master, pin):
                        inputs = {p: n for p, n in connections.items() if not library.is_output(master, p)}
                        return ("gate", master, pin, inputs)
        if net in constants:
            return ("const", 1 if constants[net] else 0)
        driver = simulator.driver.get(net)
        if driver is None:
            return ("source", ("port", net)) if net in input_ports else ("const", 0)
        instance, pin = driver
        master = netlist.cells[instance]
        kind = library.kind[master]
        if kind == "flop":
            state = ("register", register_name(instance))
            return ("negated", state) if pin == "QN" else ("source", state)
        if kind == "macro":
            return ("source", ("macro", instance, pin))
        if kind == "gate":
            return ("source", ("clock", net))
        inputs = {p: n for p, n in netlist.pins[instance].items() if not library.is_output(master, p)}
        return ("gate", master, pin, inputs)

    def prove(points):
        prover = Prover(library, {"old": lambda net: describe(old, old_sim, net, "old"),
                                  "new": lambda net: describe(new, new_sim, net, "new")}, options.solver.split())
        pairs = []
        for point in sorted(points):
            instance, pin, _ = old_points[point]
            pairs.append((point_override.get((instance, pin), old.pins[instance][pin]), new_points[point][2]))
        return prover.equal(pairs, os.path.join(work, "eco_proof.cnf"))

    def prove_nets(old_net, new_net):
        prover = Prover(library, {"old": lambda net: describe(old, old_sim, net, "old"),
                                  "new": lambda net: describe(new, new_sim, net, "new")}, options.solver.split())
        return prover.equal([(old_net, new_net)], os.path.join(work, "eco_proof.cnf"))

    while remaining:
        candidates = {}
        frontier = [old_points[key][2] for key in sorted(remaining)]
        for depth in range(options.depth):
            following = []
            for net in frontier:
                if net in candidates or net not in old_sim.driver:
                    continue
                candidates[net] = depth
                instance, _ = old_sim.driver[net]
                master = old.cells[instance]
                if library.kind[master] != "comb":
                    continue
                for pin, input_net in old.pins[instance].items():
                    if not library.is_output(master, pin):
                        following.append(input_net)
            frontier = following
        feasible = []
        for net in sorted(candidates, key=lambda n: (candidates[n], n)):
            # A whole net: every load takes the new function.
            cone = old_sim.fanout_cone(net, options.cone_limit)
            if cone is not None:
                outputs = {net} | {n for instance in cone for p, n in old.pins[instance].items()
                                   if library.is_output(old.cells[instance], p)}
                if not protected(outputs):
                    points = set(reaches(outputs))
                    score = len(points & remaining)
                    if score:
                        need = judge(cone, (old_sim.forced(net, 0, cone), old_sim.forced(net, mask, cone)), points)
                        if need is not None:
                            feasible.append((score, candidates[net], ("net", net), need, outputs))
                            points_of[("net", net)] = points
            # One input pin of the net's driver: only that gate sees the new function.
            if candidates[net] + 1 >= options.depth:
                continue
            instance, _ = old_sim.driver[net]
            master = old.cells[instance]
            if library.kind[master] != "comb":
                continue
            own_outputs = [n for p, n in old.pins[instance].items() if library.is_output(master, p)]
            cone = set()
            for output in own_outputs:
                part = old_sim.fanout_cone(output, options.cone_limit)
                if part is None:
                    cone = None
                    break
                cone |= set(part)
            if cone is None:
                continue
            cone = sorted(cone, key=lambda item: old_sim.order.get(item, 0))
            outputs = set(own_outputs) | {n for item in cone for p, n in old.pins[item].items()
                                          if library.is_output(old.cells[item], p)}
            if protected(outputs):
                continue
            points = set(reaches(outputs))
            score = len(points & remaining)
            if not score:
                continue
            for pin in sorted(old.pins[instance]):
                if library.is_output(master, pin):
                    continue
                low = old_sim.forced(None, 0, cone, old_sim.gate_outputs(instance, pin, 0))
                high = old_sim.forced(None, 0, cone, old_sim.gate_outputs(instance, pin, mask))
                need = judge(cone, (low, high), points)
                if need is not None:
                    feasible.append((score, candidates[net] + 1, ("pin", instance, pin), need, outputs))
                    points_of[("pin", instance, pin)] = points

        # The widest fix first; among equals, the one with the fewest new gates, then the one nearest
        # the registers, away from the compare point's own paths. A fix is kept only once it is proved.
        offers = []
        feasible.sort(key=lambda item: (-item[0], -item[1]))
        for score, depth, target, (need_one, care), outputs in feasible[:options.tries]:
            fan_in = set()
            for point in sorted(points_of[target] & remaining):
                fan_in |= new_fan_in(new_points[point][2])
            matches = []
            for candidate in sorted(fan_in, key=lambda net: (new_level(net), net)):
                if (new_sim.net(candidate) ^ need_one) & care:
                    continue
                expense = cost(candidate, outputs, set())
                if expense < 10 ** 6:
                    matches.append((expense, new_level(candidate), candidate))
            matches.sort()
            for expense, level, candidate in matches[:options.choices]:
                offers.append(((-score, expense, -depth, level, str(target), candidate), target, candidate, outputs, score))
            # Failing a free fix, a pin may take its own signal combined with one released net in one new
            # two-input gate.
            if (matches and matches[0][0] == 0) or target[0] != "pin":
                continue
            own = old.pins[target[1]][target[2]]
            own_value = old_sim.net(own)
            found = 0
            for signature in sorted(by_signature, key=lambda item: by_signature[item][0]):
                other = by_signature[signature][0]
                if other in outputs:
                    continue
                for master, function in two_input:
                    if (function(own_value, signature) ^ need_one) & care:
                        continue
                    candidate = ("gate", master, own, other)
                    offers.append(((-score, 1, -depth, 0, str(target), str(candidate)), target, candidate, outputs, score))
                    found += 1
                    break
                if found >= options.choices:
                    break
        offers.sort(key=lambda offer: offer[0])
        kept = None
        for key, target, candidate, outputs, score in offers:
            saved = (len(new_cells), dict(new_nets), dict(mapped))
            if isinstance(candidate, tuple):
                replacement = f"eco_net_{len(new_nets)}"
                new_nets[(candidate, target)] = replacement
                new_cells.append([f"eco_cell_{len(new_cells)}", candidate[1],
                                  {"A": candidate[2], "B": candidate[3], "Y": replacement}, "one-gate fix"])
            else:
                replacement = realise(candidate, frozenset(outputs))
            if target[0] == "net":
                net_override[target[1]] = replacement
            else:
                original = old.pins[target[1]][target[2]]
                old.pins[target[1]][target[2]] = replacement
            if prove(points_of[target]):
                kept = (key, target, candidate, replacement, score)
                break
            say(f"  not proved: {target[1:]} by {describe_candidate(candidate)}")
            proofs_failed[0] += 1
            if target[0] == "net":
                del net_override[target[1]]
            else:
                old.pins[target[1]][target[2]] = original
            del new_cells[saved[0]:]
            new_nets.clear()
            new_nets.update(saved[1])
            mapped.clear()
            mapped.update(saved[2])
        if kept is None:
            break
        key, target, candidate, replacement, score = kept

        def candidate_value(candidate):
            if isinstance(candidate, tuple):
                function = dict(two_input)[candidate[1]]
                return function(old_sim.net(candidate[2]), old_sim.net(candidate[3])) & mask
            return new_sim.net(candidate)

        expense = key[1]
        touched_points.update(points_of[target])
        if target[0] == "net":
            net = target[1]
            say(f"rectified net {net} by {describe_candidate(candidate)} ({expense} gates, proved): {score} compare points")
            for instance, pin in old_sim.loads.get(net, ()):
                reconnect.append((instance, pin, replacement, net))
            old_sim.value[net] = candidate_value(candidate)
            stale = [net]
        else:
            instance, pin = target[1], target[2]
            net = original
            say(f"rectified pin {instance}/{pin} by {describe_candidate(candidate)} ({expense} gates, proved): {score} compare points")
            reconnect.append((instance, pin, replacement, net))
            old_sim.value.setdefault(replacement, candidate_value(candidate))
            old_sim.loads[net].remove((instance, pin))
            old_sim.loads[replacement].append((instance, pin))
            stale = [n for p, n in old.pins[instance].items() if library.is_output(old.cells[instance], p)]
            for output in stale:
                old_sim.value.pop(output, None)
        for stale_net in stale:
            for item in old_sim.fanout_cone(stale_net, 10 ** 9):
                for p, output in old.pins[item].items():
                    if library.is_output(old.cells[item], p):
                        old_sim.value.pop(output, None)
        remaining = {key for key in remaining
                     if old_sim.net(old_points[key][2]) != new_point_value[key]}
        by_signature = signature_index()

    # ONE-GATE FIXES
    # A compare point that no single net or pin mends is first tried as its released input combined with
    # one released net in one new two-input gate, placed at the point.
    for key in sorted(remaining):
        instance, pin, net = old_points[key]
        base = old_sim.net(old.pins[instance][pin])
        target = new_point_value[key]
        found = None
        for signature, nets in sorted(by_signature.items(), key=lambda item: depth_key(old, old_sim, item[1][0])):
            for master, function in two_input:
                if function(base, signature) != target:
                    continue
                saved = (len(new_cells), dict(new_nets))
                eco_net = f"eco_net_{len(new_nets)}"
                new_nets[("gate", key)] = eco_net
                new_cells.append([f"eco_cell_{len(new_cells)}", master,
                                  {"A": old.pins[instance][pin], "B": nets[0], "Y": eco_net}, "one-gate fix"])
                point_override[(instance, pin)] = eco_net
                if prove({key}):
                    found = (master, nets[0], eco_net)
                    break
                del point_override[(instance, pin)]
                del new_cells[saved[0]:]
                new_nets.clear()
                new_nets.update(saved[1])
            if found:
                break
        if found:
            say(f"one-gate fix at {' '.join(key[1:])}: {found[0]} of its input and {found[1]} (proved)")
            reconnect.append((instance, pin, found[2], old.pins[instance][pin]))
            touched_points.add(key)
    remaining = {key for key in remaining if (old_points[key][0], old_points[key][1]) not in point_override}

    for key in sorted(remaining):
        instance, pin, net = old_points[key]
        new_net = new_points[key][2]
        say(f"rebuilt at compare point {' '.join(key[1:])}")
        replacement = realise(new_net, verify=True)
        reconnect.append((instance, pin, replacement, old.pins[instance][pin]))
        point_override[(instance, pin)] = replacement
        touched_points.add(key)

    # The whole patch is proved once more at every compare point that it reaches.
    final_points = touched_points | set(changed)
    if not prove(final_points):
        say(f"ECO STOPPED: the patch is not proved equal to the new synthesis at {len(final_points)} compare points")
        report.close()
        return 3
    say(f"patch proved at {len(final_points)} compare points, {proofs_failed[0]} candidate fixes refuted")

    # DEAD GATES
    # Released gates that lose every load after the reconnections are removed, back to the registers.
    loads = defaultdict(int)
    for instance, pins in released_pins.items():
        master = old.cells[instance]
        for pin, net in pins.items():
            if not library.is_output(master, pin):
                loads[net] += 1
    for port in old.outputs:
        loads[port] += 1
    for instance, pin, net, original in reconnect:
        loads[original] -= 1
    for cell in new_cells:
        for pin, net in cell[2].items():
            if not library.is_output(cell[1], pin) and net in old_sim.driver:
                loads[net] += 1
    for instance, pin, net, original in reconnect:
        loads[net] += 1
    removed_cells = []
    pending = [original for _, _, _, original in reconnect]
    while pending:
        net = pending.pop()
        if loads[net] > 0 or net not in old_sim.driver:
            continue
        instance, _ = old_sim.driver[net]
        master = old.cells[instance]
        if library.kind[master] != "comb" or instance in removed_cells:
            continue
        outputs = [n for p, n in released_pins[instance].items() if library.is_output(master, p)]
        if any(loads[n] > 0 for n in outputs):
            continue
        removed_cells.append(instance)
        for pin, input_net in released_pins[instance].items():
            if not library.is_output(master, pin):
                loads[input_net] -= 1
                pending.append(input_net)

    say(f"cells added: {len(new_cells)}, removed: {len(removed_cells)}")
    for key in changed:
        say(f"  changed {' '.join(key[1:])}")
    for name, master, connections, source in new_cells:
        pins = " ".join(f"{p}={n}" for p, n in sorted(connections.items()))
        say(f"  add {name} {master} ({pins}) from {source}")
    for instance in removed_cells:
        say(f"  remove {instance} {old.cells[instance]}")

    with open(options.tcl, "w") as tcl:
        tcl.write("# Generated by flow/eco_patch.py from the released and the new netlist.\n")
        tcl.write("set eco_nets {" + " ".join(sorted(new_nets.values(), key=lambda n: int(n.split('_')[-1]))) + "}\n")
        tcl.write("set eco_cells {\n")
        for name, master, connections, source in new_cells:
            pins = " ".join("{" + p + " {" + n + "}}" for p, n in sorted(connections.items()) if n is not None)
            tcl.write(f"  {{{name} {master} {{{pins}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_reconnect {\n")
        for instance, pin, net, _ in reconnect:
            tcl.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_removed {\n")
        for instance in removed_cells:
            tcl.write(f"  {{{instance}}}\n")
        tcl.write("}\n")
    report.close()
    return 0


def depth_key(netlist, simulator, net):
    # The released net nearest to its registers is preferred over its buffered copies.
    depth = 0
    while net in simulator.driver and depth < 50:
        instance, _ = simulator.driver[net]
        master = netlist.cells[instance]
        if not re.match(r"(BUF|HB)", master):
            break
        inputs = [n for p, n in netlist.pins[instance].items() if p == "A"]
        if not inputs:
            break
        net = inputs[0]
        depth += 1
    return (depth, net)


if __name__ == "__main__":
    sys.exit(main())
