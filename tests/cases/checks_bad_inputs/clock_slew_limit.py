#!/usr/bin/env python3
import glob
import os
import sys

source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)
files = sorted(glob.glob(os.path.join(source, "*.sdc")))
if not files:
    sys.exit(f"no SDC in {source}")
for path in files:
    text = open(path).read()
    with open(os.path.join(folder, os.path.basename(path)), "w") as out:
        out.write(text + "\nset_max_transition -clock_path 5 [all_clocks]\n")
print(f"{len(files)} SDC files with a 5 ps clock-path limit in {folder}")
