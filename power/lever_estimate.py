#!/usr/bin/env python3
"""Join the register groups' clock power with their load rates and estimate the register and SRAM clock gates."""
import re
import sys


def main():
    groups_path, loads_path = sys.argv[1], sys.argv[2]
    registers = {}
    for line in open(groups_path):
        fields = line.split()
        if fields[0] == "REGISTER" and fields[1] != "group":
            registers[fields[1]] = dict(zip(("flops", "gated", "clock_pin", "leaf", "tree", "data"),
                                            (int(fields[2]), int(fields[3]), *map(float, fields[4:9]))))
    loads = {}
    for line in open(loads_path):
        match = re.match(r"LOAD (\S+) (\d+) (\d+) (\d+) (\d+) (\d+)$", line.strip())
        if match:
            name, width, cycles, count, changes, bits = match.groups()
            loads[name] = (int(count) / int(cycles), int(changes) / int(cycles), int(bits) / int(cycles) / int(width))
    if not loads:
        sys.exit(f"{loads_path}: no LOAD lines")
    print("group flops clock_pin_mw leaf_mw load_rate change_rate bit_toggle_rate saving_mw")
    for name, entry in sorted(registers.items(), key=lambda item: -(item[1]["clock_pin"] + item[1]["leaf"])):
        if name not in loads:
            continue
        rate, change, toggle = loads[name]
        saving = (entry["clock_pin"] + entry["leaf"]) * (1 - rate)
        print(f"{name} {entry['flops']} {entry['clock_pin']:.3f} {entry['leaf']:.3f} {rate:.4f} {change:.4f} {toggle:.4f} {saving:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
