#!/usr/bin/env python3
"""Copy a netlist with each spare flop that a metal-only change put to use renamed after the RTL register
that it holds, as the change file's 'pair' lines give them, so that a proof pairs them by name."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: pair_registers.py CHANGE NETLIST OUTPUT")
change, netlist, output = sys.argv[1:]
pairs = []
for line in open(change):
    words = line.split("#", 1)[0].split()
    if words and words[0] == "pair":
        if len(words) != 3:
            sys.exit(f"pair_registers: bad line: {line.strip()}")
        pairs.append((words[1], words[2]))
if not pairs:
    sys.exit(f"pair_registers: {change} pairs no register")
text = open(netlist).read()
for spare, register in pairs:
    pattern = re.compile(rf"(\n\s*SDF\w+\s+){re.escape(spare)}(\s*\()")
    text, count = pattern.subn(lambda m: f"{m.group(1)}\\{register} {m.group(2)}", text)
    if count != 1:
        sys.exit(f"pair_registers: {spare} found {count} times in {netlist}")
    print(f"pair_registers: {spare} holds {register}")
open(output, "w").write(text)
