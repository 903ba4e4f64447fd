#!/usr/bin/env python3
"""Copies a timing view into another folder with one arc's table moved: the setup check of one input
pin, data rising, made 10 ps longer. The Liberty check must fail on the copy at that pin."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("target")
parser.add_argument("--corner", default="slow")
parser.add_argument("--pin", default="req_valid")
parser.add_argument("--shift", type=float, default=10.0)
args = parser.parse_args()

name = f"hkc_{args.corner}.lib"
text = open(os.path.join(args.views, name)).read()
pin = re.search(rf'\n\s*pin\("{re.escape(args.pin)}"\) \{{', text)
if not pin:
    sys.exit(f"change_arc: no pin {args.pin} in {name}")
check = re.compile(r"timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\((.*?)\);", re.S)
arc = check.search(text, pin.end())
following = re.compile(r'\n\s*(?:pin|bus)\("').search(text, pin.end())
if not arc or (following and arc.start() > following.start()):
    sys.exit(f"change_arc: no setup arc on {args.pin} in {name}")

moved = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + args.shift:g}", arc.group(1))
text = text[:arc.start(1)] + moved + text[arc.end(1):]
os.makedirs(args.target, exist_ok=True)
with open(os.path.join(args.target, name), "w") as out:
    out.write(text)
print(f"{name}: setup rise table of {args.pin} moved by {args.shift:+g} ps, written to {args.target}")
