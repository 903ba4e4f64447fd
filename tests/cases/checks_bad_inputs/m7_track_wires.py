#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
origin, step = int(tracks.group(1)), int(tracks.group(3))
# Track 100 at its centre, track 200 with 1 nm inside the band and track 300 touching the band's edge,
# which is allowed: the check must report two.
wires = [(origin + 4 * step * track + offset) for track, offset in ((100, 0), (200, 31), (300, 32))]
path = "\n      NEW ".join(f"M7 ( {x} 150000 ) ( {x} 160000 )" for x in wires)

nets = text.index("\nNETS ")
entry = re.compile(r"\n\s*- (\S+) .*?;\n", re.S).search(text, nets)
body = entry.group(0)
if "+ ROUTED " in body:
    changed = body.replace("+ ROUTED ", f"+ ROUTED {path}\n      NEW ", 1)
else:
    changed = body[:-2] + f"\n      + ROUTED {path} ;\n"
with open(target, "w") as out:
    out.write(text[:entry.start()] + changed + text[entry.end():])
print(f"net {entry.group(1)}: M7 wires at x {wires}")
