#!/usr/bin/env python3
"""Split a per-instance power table into groups and register groups, with the clock tree attributed to its sinks."""
import argparse
import collections
import re
import sys

CLOCK_PORTS = ("clk", "s_axi_aclk")
MACRO_ASSUMED_MW = {"fakeram_256x128": 4.0, "fakeregfile_128x64": 2.5}
MACRO_CLOCK_PINS = {"fakeram_256x128": ("clk",), "fakeregfile_128x64": ("rclk", "wclk")}


def read_table(path):
    table = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: unparsed line")
            try:
                table[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line")
    return table


def read_netlist(path):
    """Instance name, cell and pin-to-net map of every instance in a flat netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "assign", "endmodule", "inout", "//")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        nets = {}
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\").strip()
            if net and not net.startswith("{"):
                nets[pin] = net
        instances[name] = (cell, nets)
    return instances


def register_group(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", base)


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="power table with the workload's activity")
    parser.add_argument("--held", required=True, help="power table with the flops' data pins held")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--groups", help="file of register groups, one name a line, to print in this order")
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    base = read_table(args.base)
    held = read_table(args.held)
    netlist = read_netlist(args.netlist)
    missing = [name for name in base if name not in netlist]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # CLOCK TREE FROM THE PORTS
    loads = collections.defaultdict(list)
    for name, (cell, nets) in netlist.items():
        for pin, net in nets.items():
            if pin in ("A", "CLK", "clk", "rclk", "wclk"):
                loads[net].append((name, pin))
    tree = {}
    sinks = collections.defaultdict(list)
    frontier = [(port, None) for port in CLOCK_PORTS]
    while frontier:
        net, parent = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, nets = netlist[name]
            if cell.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                tree[name] = parent
                frontier.append((nets["Y"], name))
            elif cell.startswith("ICG") and pin == "CLK":
                tree[name] = parent
                frontier.append((nets["GCLK"], name))
            elif is_flop(cell) and pin == "CLK":
                sinks[parent].append(name)
            elif cell in MACRO_CLOCK_PINS and pin in MACRO_CLOCK_PINS[cell]:
                sinks[parent].append(name)

    # A clock instance's power is split equally among the sinks below it
    below = collections.defaultdict(list)
    for driver, names in sinks.items():
        node = driver
        while node is not None:
            below[node].extend(names)
            node = tree[node]
    leaf_of = {}
    for driver, names in sinks.items():
        for name in names:
            leaf_of[name] = driver

    # GROUPS
    totals = collections.Counter()
    flops = [name for name, row in base.items() if is_flop(row[0]) and name not in tree]
    macro_assumed = 0.0
    for name, (cell, internal, switching, leakage, total) in base.items():
        totals["leakage"] += leakage
        dynamic = internal + switching
        if cell in MACRO_ASSUMED_MW:
            macro_assumed += MACRO_ASSUMED_MW[cell]
            totals["sram_liberty"] += dynamic
        elif name in tree:
            kind = "icg" if cell.startswith("ICG") else "clock_macro_buffer" if "u_macro_clock_buffer" in name else "clock_buffer"
            totals[kind] += dynamic
        elif is_flop(cell):
            clock_pin = held[name][1] + held[name][2]
            totals["flop_clock_pin"] += clock_pin
            totals["flop_data"] += dynamic - clock_pin
        else:
            totals["combinational"] += dynamic
    held_total = sum(row[4] for row in held.values())
    base_total = sum(row[4] for row in base.values())

    print("GROUP mW")
    for key in ("sram_liberty", "clock_macro_buffer", "clock_buffer", "icg", "flop_clock_pin", "flop_data", "combinational", "leakage"):
        print(f"GROUP {key} {totals[key]:.4f}")
    print(f"GROUP sram_assumed {macro_assumed:.4f}")
    print(f"TOTAL liberty {base_total:.4f} held_run {held_total:.4f} with_assumed {base_total + macro_assumed:.4f}")
    print(f"TREE instances {len(tree)} icg {sum(1 for name in tree if base.get(name, ('',))[0].startswith('ICG'))} "
          f"flops {len(flops)} flops_reached {sum(1 for name in flops if name in leaf_of)}")

    # REGISTER GROUPS
    groups = collections.defaultdict(lambda: collections.Counter())
    for name in flops:
        group = register_group(name)
        row = base[name]
        clock_pin = held[name][1] + held[name][2]
        entry = groups[group]
        entry["flops"] += 1
        entry["clock_pin"] += clock_pin
        entry["data"] += row[1] + row[2] - clock_pin
        entry["leakage"] += row[3]
        driver = leaf_of.get(name)
        if driver is None:
            continue
        node = driver
        while node is not None and not base[node][0].startswith("ICG"):
            node = tree[node]
        if node is not None:
            entry["gated"] += 1
        entry["leaf"] += (base[driver][1] + base[driver][2]) / len(below[driver])
        node = driver
        while node is not None:
            entry["tree"] += (base[node][1] + base[node][2]) / len(below[node])
            node = tree[node]
    macro_clock = collections.Counter()
    for driver, names in sinks.items():
        for name in names:
            if netlist[name][0] in MACRO_CLOCK_PINS:
                node = driver
                while node is not None:
                    macro_clock[name] += (base[node][1] + base[node][2]) / len(below[node])
                    node = tree[node]

    order = sorted(groups, key=lambda group: -(groups[group]["clock_pin"] + groups[group]["tree"]))
    if args.groups:
        order = [line.strip() for line in open(args.groups) if line.strip()]
    print("REGISTER group flops gated clock_pin_mw leaf_driver_mw tree_mw data_mw")
    for group in order[: args.top if not args.groups else None]:
        entry = groups[group]
        print(f"REGISTER {group} {entry['flops']} {entry['gated']} {entry['clock_pin']:.4f} {entry['leaf']:.4f} "
              f"{entry['tree']:.4f} {entry['data']:.4f}")
    for name in sorted(macro_clock):
        print(f"MACRO_CLOCK {name} {netlist[name][0]} {macro_clock[name]:.4f} liberty {base[name][1] + base[name][2]:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
