#!/usr/bin/env python3
import re
import sys

FLOP_WIDTH = 1350           # SDFHx1, 1.35 um in the kit's LEF
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
place = r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;"
flop = re.search(r"- (\S+) SDFHx1_ASAP7_75t_\w+ " + place, text)
inverter = re.search(r"- (\S+) INVx1_ASAP7_75t_\w+ " + place, text)
x = int(flop.group(2)) + FLOP_WIDTH
moved = re.sub(r"\( -?\d+ -?\d+ \) \w+ ;", f"( {x} {flop.group(3)} ) {flop.group(4)} ;", inverter.group(0))
text = text[:inverter.start()] + moved + text[inverter.end():]
open(target, "w").write(text)
print(f"{inverter.group(1)} moved to x {x}, y {flop.group(3)}, beside {flop.group(1)}")
