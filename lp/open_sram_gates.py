#!/usr/bin/env python3
"""Copy of release 1.4's RTL with each SRAM clocked straight from clk, for the lever comparison."""
import pathlib
import re
import sys

WRAPPERS = ("hkc_sram_256x128.v", "hkc_regfile_128x64.v")
GATE = re.compile(r"hkc_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)


def open_gates(path):
    text = path.read_text()
    count = 0

    def replace(match):
        nonlocal count
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
        if "clk" not in pins or "gated_clk" not in pins:
            sys.exit(f"open_sram_gates: {path.name}: gate {match.group(1)} lacks clk or gated_clk")
        count += 1
        return f"assign {pins['gated_clk']} = {pins['clk']};"

    text = GATE.sub(replace, text)
    if count == 0:
        sys.exit(f"open_sram_gates: no clock gate in {path}")
    path.write_text(text)
    print(f"open_sram_gates: {path.name}: {count} gates replaced by the free clock")


def main():
    folder = pathlib.Path(sys.argv[1])
    for name in WRAPPERS:
        open_gates(folder / name)


if __name__ == "__main__":
    main()
