"""Copies a gate netlist without the scan_out port, for the equivalence proof."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r"\s*scan_out\s*,|,\s*scan_out\b", "", text[:header_end])
body = text[header_end:]
body = re.sub(r"^\s*output\s*\[15:0\]\s*scan_out\s*;\s*\n", "", body, count=1, flags=re.M)
body = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\s*\n", "", body, flags=re.M)
body, cut = re.subn(r"\.(\w+)\(scan_out\[(\d+)\]\)", r".\1(scan_out_\2_stripped)", body)
if cut:
    wires = "".join(f"\n  wire scan_out_{bit}_stripped;" for bit in sorted(set(re.findall(r"scan_out_(\d+)_stripped", body)), key=int))
    body = body[:1] + wires + body[1:]
if re.search(r"\bscan_out\b", body):
    sys.exit(f"strip_scan_out: {source} still names scan_out")
open(target, "w").write(header + body)
