#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = [int(v) for v in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
x = max(die[0::2]) // 2
y = max(die[1::2]) * 3 // 4
path = f"M3 ( {x} {y} ) ( {x} {y + 5000} )"

nets = text.index("\nNETS ")
entry = re.compile(r"\n\s*- (\S+) [^;]*?\( PIN clk \).*?;\n", re.S).search(text, nets)
body = entry.group(0)
if "+ ROUTED " in body:
    changed = body.replace("+ ROUTED ", f"+ ROUTED {path}\n      NEW ", 1)
else:
    changed = body[:-2] + f"\n      + ROUTED {path} ;\n"
with open(target, "w") as out:
    out.write(text[:entry.start()] + changed + text[entry.end():])
print(f"net {entry.group(1)}: {path}")
