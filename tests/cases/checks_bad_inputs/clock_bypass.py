#!/usr/bin/env python3
import re
import sys

# Moves the clock pin of the first register whose DEF name matches PATTERN (default: any) onto the clock
# net of DONOR, a register or SRAM named as the DEF writes it (default: the clk port's own net).
if len(sys.argv) not in (3, 4, 5):
    sys.exit("usage: clock_bypass.py IN.def OUT.def [PATTERN [DONOR]]")
source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(sys.argv[3] if len(sys.argv) > 3 else ".")
donor = sys.argv[4] if len(sys.argv) > 4 else None
text = open(source).read()
nets = text.index("\nNETS ")
entries = list(re.finditer(r"\n\s*- (\S+) (.*?);(?=\n)", text[nets:], re.S))


def connections(entry):
    return entry.group(2).split("+")[0]


pin = leaf = None
for entry in entries:
    if "( PIN clk )" in connections(entry):
        continue
    found = next((p for p in re.findall(r"\( (\S+) CLK \)", connections(entry)) if pattern.search(p)), None)
    if found:
        pin, leaf = f"( {found} CLK )", entry
        break
if pin is None:
    sys.exit(f"no register matches {pattern.pattern}")
if donor:
    receiver = next(e for e in entries if f"( {donor} " in connections(e) and re.search(r"\bclk|CLK", connections(e)))
else:
    receiver = next(e for e in entries if "( PIN clk )" in connections(e))
anchor = re.match(r"\(\s*\S+\s+\S+\s*\)", receiver.group(2)).group(0)


def spans(entry):
    return nets + entry.start(), nets + entry.end()


changes = sorted([(spans(leaf), leaf.group(0).replace(pin + " ", "", 1)),
                  (spans(receiver), receiver.group(0).replace(anchor, f"{anchor} {pin}", 1))], reverse=True)
for (start, end), replacement in changes:
    text = text[:start] + replacement + text[end:]
with open(target, "w") as out:
    out.write(text)
print(f"moved {pin} from {leaf.group(1)} to {receiver.group(1)}")
