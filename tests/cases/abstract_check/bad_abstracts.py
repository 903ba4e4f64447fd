import re
import sys

# One copy has an obstruction over the pin req_data[0], the other closes the first reserved M7
# track beyond x = 100 um. The abstract check must fail on both.
source, pin_covered, track_closed = sys.argv[1:4]
text = open(source).read()
obstructions = text.index("\n  OBS\n")

pin = re.search(r"\n  PIN req_data\[0\]\n.*?\n      LAYER (\w+) ;\n\s+RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
if pin is None:
    sys.exit("bad_abstracts: no pin req_data[0]")
layer = re.compile(rf"\n    LAYER {pin.group(1)} ;\n").search(text, obstructions)
if layer is None:
    sys.exit(f"bad_abstracts: no obstruction on {pin.group(1)}")
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
cover = f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"
open(pin_covered, "w").write(text[:layer.end()] + f"      RECT {cover} ;\n" + text[layer.end():])
print(f"pin req_data[0] on {pin.group(1)} covered by {cover}")

# Reserved tracks are the gaps between M7 obstructions that run the full height of the upper arm.
m7 = re.compile(r"\n    LAYER M7 [^\n]*;\n").search(text, obstructions)
if m7 is None:
    sys.exit("bad_abstracts: no obstruction on M7")
block = text[m7.end():text.index("\n    LAYER", m7.end())]
strips = sorted((float(a), float(c), float(b), float(d)) for a, b, c, d in
                re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block))
top = max(strip[3] for strip in strips)
full = [strip for strip in strips if strip[3] == top]
gaps = [(left[1], right[0], left[2]) for left, right in zip(full, full[1:]) if right[0] > left[1] and left[0] > 100]
if not gaps:
    sys.exit("bad_abstracts: no open M7 track found beyond x = 100 um")
gap_from, gap_to, bottom = gaps[0]
close = f"      RECT {gap_from:.3f} {bottom:.3f} {gap_to:.3f} {top:.3f} ;\n"
open(track_closed, "w").write(text[:m7.end()] + close + text[m7.end():])
print(f"reserved M7 track between x {gap_from:.3f} and {gap_to:.3f} um closed")
