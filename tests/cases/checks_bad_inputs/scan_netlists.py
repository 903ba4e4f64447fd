#!/usr/bin/env python3
import os
import re
import sys

netlist, folder = sys.argv[1], sys.argv[2]
text = open(netlist).read()
flops = [m for m in re.finditer(r"\n\s*SDFHx\d+_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.S)]
if len(flops) < 100:
    sys.exit(f"{netlist} has only {len(flops)} scan flops")
flop = flops[99]
body = flop.group(1)
data = re.search(r"\.D\(([^()]*)\)", body).group(1)
os.makedirs(folder, exist_ok=True)


def write(name, new_body):
    start, end = flop.span(1)
    with open(os.path.join(folder, name), "w") as out:
        out.write(text[:start] + new_body + text[end:])


write("chain_broken.v", re.sub(r"\.SI\([^()]*\)", f".SI({data})", body))
write("enable_tied.v", re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body))
print(f"changed {flop.group(0).split()[1]}")
