#!/usr/bin/env python3
import json
import os
import shutil
import sys

repository, folder = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(repository, "design.json")))
shutil.rmtree(os.path.join(folder, "rtl"), ignore_errors=True)
shutil.copytree(os.path.join(repository, "rtl"), os.path.join(folder, "rtl"))
with open(os.path.join(folder, "design.json"), "w") as out:
    json.dump(design, out, indent=2)

path = os.path.join(folder, "rtl", "hkc_report.v")
text = open(path).read()
reset_line = "      queue_count <= 4'd0;\n"
if text.count(reset_line) != 1:
    sys.exit(f"{path} no longer has one reset of queue_count")
open(path, "w").write(text.replace(reset_line, ""))
print(f"{path}: queue_count left out of the reset")
