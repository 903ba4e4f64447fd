#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

CHAINS = 16
CHAIN_CLOCK = {chain: "clk" for chain in range(15)} | {15: "s_axi_aclk"}
HERE = os.path.dirname(os.path.abspath(__file__))

# Model and pins of each kit cell family that a shift passes through, by master name.
FAMILIES = [
    (re.compile(r"^SDFH(x\d+)_ASAP7_75t_(R|L|SL)$"), "scan_flop_rise", ["D", "SE", "SI", "CLK"], "QN"),
    (re.compile(r"^SDFL(x\d+)_ASAP7_75t_(R|L|SL)$"), "scan_flop_fall", ["D", "SE", "SI", "CLK"], "QN"),
    (re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$"), "clock_gate", ["ENA", "SE", "CLK"], "GCLK"),
    (re.compile(r"^(BUFx\d+[a-z]*|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$"), "buffer", ["A"], "Y"),
    (re.compile(r"^(INVx\d+[a-z]*|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$"), "inverter", ["A"], "Y"),
    (re.compile(r"^TIEHIx\d+_ASAP7_75t_(R|L|SL)$"), "tie_high", [], "H"),
    (re.compile(r"^TIELOx\d+_ASAP7_75t_(R|L|SL)$"), "tie_low", [], "L"),
]
# Inputs that the shift never depends on, left open in the cut netlist so that they read X.
OPEN_INPUTS = {"scan_flop_rise": {"D"}, "scan_flop_fall": {"D"}, "clock_gate": {"ENA"}}
# Output pin names of the kit's other cells and of the SRAMs, for finding drivers only.
OTHER_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SRAM_OUTPUT = re.compile(r"^(rd_out|rdata_out)$")


class TraceError(Exception):
    pass


def family_of(cell):
    for pattern, model, inputs, output in FAMILIES:
        if pattern.match(cell):
            return model, inputs, output
    return None


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if tokens:
            yield tokens


def net_name(tokens):
    """A single-bit connection: name, name[bit] or a constant."""
    if not tokens:
        return None
    name = tokens[0]
    if name.startswith("\\"):
        name = name[1:]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) == 1:
        return name
    return "{" + " ".join(tokens) + "}"


def parse_netlist(path):
    ports = {}
    instances = {}
    aliases = {}
    modules = 0
    for tokens in statements(path):
        head = tokens[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout"):
            width = 1
            rest = tokens[1:]
            if rest and rest[0] == "wire":
                rest = rest[1:]
            if rest and rest[0] == "[":
                width = int(rest[1]) - int(rest[3]) + 1
                rest = rest[5:]
            for name in (t for t in rest if t != ","):
                ports[name.lstrip("\\")] = (head, width)
            continue
        if head in ("wire", "endmodule", "supply0", "supply1"):
            continue
        if head == "assign":
            equal = tokens.index("=")
            aliases[net_name(tokens[1:equal])] = net_name(tokens[equal + 1:])
            continue
        if len(tokens) >= 3 and tokens[2] == "(":
            cell, name = head, tokens[1].lstrip("\\")
            pins = {}
            body = tokens[3:-1]
            i = 0
            while i < len(body):
                if body[i] == "." and i + 2 < len(body) and body[i + 2] == "(":
                    depth, j = 1, i + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(body[j], 0)
                        j += 1
                    pins[body[i + 1]] = net_name(body[i + 3:j - 1])
                    i = j
                else:
                    i += 1
            instances[name] = (cell, pins)
            continue
        raise TraceError(f"unparsed statement in {path}: {' '.join(tokens[:8])}")
    if modules != 1:
        raise TraceError(f"{path} holds {modules} modules, not one flat module")
    return ports, instances, aliases


def bit_names(ports, name):
    direction, width = ports[name]
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


# TRACE
def drivers_of(ports, instances, aliases):
    driver = {}
    for name, (cell, pins) in instances.items():
        family = family_of(cell)
        outputs = {family[2]} if family else OTHER_OUTPUTS
        for pin, net in pins.items():
            if net and (pin in outputs or SRAM_OUTPUT.match(pin)):
                driver[net] = (name, pin)
    for name, (direction, width) in ports.items():
        if direction == "input":
            for bit in bit_names(ports, name):
                driver[bit] = ("port", bit)
    for net, source in aliases.items():
        driver[net] = ("alias", source)
    return driver


def walk_back(net, driver, instances, stop_at_flop=True):
    """Follows a net back through buffers and inverters. Returns (kind, name, inversions, cells)."""
    inversions = 0
    cells = []
    for _ in range(10000):
        if net is None:
            raise TraceError("an open input on the path")
        if net not in driver:
            raise TraceError(f"net {net} has no driver")
        name, pin = driver[net]
        if name == "port":
            return "port", pin, inversions, cells
        if name == "alias":
            net = pin
            continue
        cell, pins = instances[name]
        family = family_of(cell)
        model = family[0] if family else None
        if model in ("buffer", "inverter"):
            inversions += model == "inverter"
            cells.append(name)
            net = pins.get("A")
            continue
        return model or cell, name, inversions, cells
    raise TraceError(f"loop behind net {net}")


def trace_chains(instances, driver):
    chains = []
    flops = {name for name, (cell, _) in instances.items()
             if (family_of(cell) or [""])[0].startswith("scan_flop")}
    seen = set()
    for chain in range(CHAINS):
        kind, name, inversions, _ = walk_back(f"scan_out[{chain}]", driver, instances)
        members = []
        while kind.startswith("scan_flop"):
            if name in seen:
                raise TraceError(f"chain {chain} reaches {name} a second time")
            seen.add(name)
            members.append(name)
            inversions += 1
            kind, name, more, _ = walk_back(instances[name][1].get("SI"), driver, instances)
            inversions += more
        if kind != "port" or name != f"scan_in[{chain}]":
            raise TraceError(f"chain {chain} from scan_out[{chain}] ends at {kind} {name}, not scan_in[{chain}]")
        if not members:
            raise TraceError(f"chain {chain} holds no flop")
        chains.append((list(reversed(members)), inversions % 2))
    # A spare flop has its clock held by a tie cell and stands on no chain.
    spares = {name for name in flops - seen if is_spare(name, driver, instances)}
    stray = flops - seen - spares
    if stray:
        raise TraceError(f"{len(stray)} scan flops are on no chain, such as {sorted(stray)[0]}")
    return chains, len(spares)


def is_spare(flop, driver, instances):
    net = instances[flop][1].get("CLK")
    if net not in driver or driver[net][0] in ("port", "alias"):
        return False
    return instances[driver[net][0]][0].startswith("TIELO")


def clock_root(flop, driver, instances):
    """The clock port behind a flop's CLK pin, through buffers, inverters and clock gates."""
    net = instances[flop][1].get("CLK")
    for _ in range(64):
        kind, name, _, _ = walk_back(net, driver, instances)
        if kind == "port":
            return name
        if kind != "clock_gate":
            return f"{kind} {name}"
        net = instances[name][1].get("CLK")
    return "unknown"


# CUT NETLIST
def cut_netlist(ports, instances, driver, path):
    """Writes the fan-in of every scan input, scan enable and clock pin, and of the scan outputs."""
    keep = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for name, (cell, pins) in instances.items():
        family = family_of(cell)
        if family and family[0] in ("scan_flop_rise", "scan_flop_fall", "clock_gate"):
            keep.add(name)
            pending += [net for pin, net in pins.items() if pin in family[1] and pin not in OPEN_INPUTS[family[0]]]
    inputs = set()
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        if re.fullmatch(r"1'b[01]", net):
            continue
        if net not in driver:
            raise TraceError(f"net {net} in the shift path has no driver")
        name, pin = driver[net]
        if name == "port":
            inputs.add(pin)
            continue
        if name == "alias":
            pending.append(pin)
            continue
        cell, pins = instances[name]
        family = family_of(cell)
        if family is None:
            raise TraceError(f"{name} ({cell}) drives {net} in the shift path and has no shift model")
        keep.add(name)
        pending += [net for pin, net in pins.items() if pin in family[1] and pin not in OPEN_INPUTS.get(family[0], ())]

    known = {"clk", "s_axi_aclk", "scan_en"} | {f"scan_in[{chain}]" for chain in range(CHAINS)}
    others = sorted(inputs - known)
    numbers = {}

    def wire(net):
        if re.fullmatch(r"1'b[01]", net):
            return net
        if net in known or net.startswith("scan_out["):
            return net
        return numbers.setdefault(net, f"n{len(numbers)}")

    lines = ["`timescale 1ps/1ps", "module scan_cone (clk, s_axi_aclk, scan_en, scan_in, scan_out);",
             "  input clk;", "  input s_axi_aclk;", "  input scan_en;",
             f"  input [{CHAINS - 1}:0] scan_in;", f"  output [{CHAINS - 1}:0] scan_out;"]
    body = []
    for name in sorted(keep):
        cell, pins = instances[name]
        model, inputs_used, output = family_of(cell)
        connections = [f".{output}({wire(pins[output])})"] if pins.get(output) else []
        for pin in inputs_used:
            if pin in OPEN_INPUTS.get(model, ()) or not pins.get(pin):
                continue
            connections.append(f".{pin}({wire(pins[pin])})")
        body.append(f"  {model} c{len(body)} ({', '.join(connections)});")
    for chain in range(CHAINS):
        source = driver.get(f"scan_out[{chain}]")
        if source and source[0] == "alias":
            body.append(f"  assign scan_out[{chain}] = {wire(source[1])};")
    declared = sorted(set(numbers.values()), key=lambda n: int(n[1:]))
    lines += [f"  wire {n};" for n in declared]
    # Inputs other than the clocks, scan_en and scan_in stay unknown.
    for net in others:
        lines.append(f"  assign {wire(net)} = 1'bx;")
    lines += body + ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return Counter(family_of(instances[name][0])[0] for name in keep), others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="command that takes a file list and a top module")
    parser.add_argument("--balance", type=int, default=None,
                        help="largest difference in length allowed between the chains of one clock")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
            raise OSError(f"missing or empty netlist {args.netlist}")
        ports, instances, aliases = parse_netlist(args.netlist)
        for port in ("clk", "s_axi_aclk", "scan_en", "scan_in", "scan_out"):
            if port not in ports:
                raise TraceError(f"the netlist has no port {port}")
        driver = drivers_of(ports, instances, aliases)
        chains, spares = trace_chains(instances, driver)
        if spares:
            print(f"spare flops with their clock tied low, on no chain: {spares}")

        # CLOCK OF EACH CHAIN
        for chain, (members, _) in enumerate(chains):
            roots = Counter(clock_root(flop, driver, instances) for flop in members)
            if set(roots) != {CHAIN_CLOCK[chain]}:
                raise TraceError(f"chain {chain} is clocked from {dict(roots)}, not only {CHAIN_CLOCK[chain]}")

        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        cells, others = cut_netlist(ports, instances, driver, f"{work}/scan_cone.v")
        with open(f"{work}/chains.txt", "w") as table:
            for members, inverts in chains:
                table.write(f"{len(members)} {inverts}\n")
        with open(f"{work}/files.f", "w") as files:
            files.write(f"{HERE}/models/scan_cells.v\n{work}/scan_cone.v\n{HERE}/scan_shift_tb.sv\n")
        print("cut netlist: " + ", ".join(f"{count} {model}" for model, count in sorted(cells.items())))
        if others:
            print(f"inputs held unknown: {' '.join(others)}")

        # SIMULATION
        if not args.simulator:
            raise OSError("no simulator given (SIMULATE or --simulator)")
        command = shlex.split(args.simulator) + [f"{work}/files.f", "scan_shift_tb", f"+chains={work}/chains.txt"]
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1800)
        with open(f"{work}/simulation.log", "w") as log:
            log.write(result.stdout + result.stderr)
        passed_lines = re.findall(r"^chain (\d+): length (\d+), \d+ bits out as sent", result.stdout, re.M)
        for line in result.stdout.splitlines():
            if line.startswith("chain ") or "rror" in line:
                print(line)
        lengths = " ".join(str(len(members)) for members, _ in chains)
        shown = {int(chain) for chain, _ in passed_lines}
        if result.returncode != 0 or shown != set(range(CHAINS)):
            missing = sorted(set(range(CHAINS)) - shown)
            print(f"CHECK scan_shift FAIL chains {missing} not shifted right (simulator exit {result.returncode}, "
                  f"log {work}/simulation.log); lengths {lengths}")
            return 1
        # BALANCE
        if args.balance is not None:
            by_clock = {}
            for chain, (members, _) in enumerate(chains):
                by_clock.setdefault(CHAIN_CLOCK[chain], []).append(len(members))
            for clock, counts in sorted(by_clock.items()):
                if max(counts) - min(counts) > args.balance:
                    print(f"CHECK scan_shift FAIL the {clock} chains differ by {max(counts) - min(counts)} flops "
                          f"(at most {args.balance}); lengths {lengths}")
                    return 1
        print(f"CHECK scan_shift PASS {CHAINS} chains shift, lengths {lengths}" + (f", {spares} spare flops" if spares else "")
              + (f", each clock's chains within {args.balance}" if args.balance is not None else ""))
        return 0
    except TraceError as error:
        print(f"CHECK scan_shift FAIL {error}")
        return 1
    except (OSError, subprocess.TimeoutExpired, ValueError, IndexError, KeyError) as error:
        print(f"CHECK scan_shift FAIL cannot run: {type(error).__name__}: {error}")
        return 2


sys.exit(main())
