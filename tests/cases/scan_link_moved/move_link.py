#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--index", type=int, default=100, help="which of the candidate links to move")
options = parser.parse_args()

text = open(options.netlist).read()
flops = list(re.finditer(r"\n\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 1000:
    sys.exit(f"{options.netlist} has only {len(flops)} scan flops")


def pin(body, name):
    found = re.search(rf"\.{name}\(([^()]*)\)", body)
    return found.group(1).strip() if found else None


# CHAIN LINKS
# Flop C is taken where its scan input comes straight from the QN of flop B, and B's from flop A. C's
# scan input is then moved to A's QN, so that B drops out of the chain while every net stays driven.
by_output = {pin(flop.group(3), "QN"): flop for flop in flops}
candidates = []
for flop in flops:
    middle = by_output.get(pin(flop.group(3), "SI"))
    if middle is None:
        continue
    first = by_output.get(pin(middle.group(3), "SI"))
    if first is not None and first is not flop:
        candidates.append((flop, middle, first))
if len(candidates) <= options.index:
    sys.exit(f"only {len(candidates)} chain links of three flops found")
flop, middle, first = candidates[options.index]

body = flop.group(3)
old_net = pin(body, "SI")
new_net = pin(first.group(3), "QN")
moved = re.sub(r"\.SI\([^()]*\)", f".SI({new_net})", body)
start, end = flop.span(3)
os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
with open(options.output, "w") as out:
    out.write(text[:start] + moved + text[end:])
print(f"moved the scan input of {flop.group(2)} from {old_net} (QN of {middle.group(2)}) "
      f"to {new_net} (QN of {first.group(2)})", file=sys.stderr)
print(flop.group(2))
