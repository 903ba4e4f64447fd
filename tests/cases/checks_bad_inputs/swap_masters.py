#!/usr/bin/env python3
import re
import sys

source, target, old, new = sys.argv[1:5]
text = open(source).read()
pattern = re.compile(r"(?<=[ \t])(\w*)" + re.escape(old) + r"(?=[ \t])")
text, count = pattern.subn(lambda m: m.group(1) + new, text)
if count == 0:
    sys.exit(f"no {old} in {source}")
open(target, "w").write(text)
print(f"{count} instances of *{old} changed to *{new}")
