#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_R.v"]
# Runs: the four-state one, then two from a random two-state start of the block. The traffic is the same
# in each, so after reset every run must count the same replies, reports and responses.
RUNS = [("four-state", []), ("random start 1", ["random", "1", "hkc"]), ("random start 2", ["random", "2", "hkc"])]
SUMMARY = re.compile(r"^xprop: (\d+) cycles after reset, (\d+) requests, (\d+) replies, (\d+) reports, "
                     r"(\d+) AXI responses \((\d+) SLVERR\), (\d+) unknown$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="command that takes a file list and a top module")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        root = os.path.dirname(HERE)
        files = [os.path.join(root, path) for path in design["files"]]
        files += [os.path.join(os.path.dirname(HERE), path) for path in MODELS]
        files.append(os.path.join(HERE, "xprop_tb.sv"))
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise OSError(f"missing {', '.join(missing)}")
        if not args.simulator:
            raise OSError("no simulator given (SIMULATE or --simulator)")
        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        with open(f"{work}/files.f", "w") as listing:
            listing.write("\n".join(files) + "\n")

        passed = True
        figures = []
        for name, extra in RUNS:
            command = shlex.split(args.simulator) + [f"{work}/files.f", "xprop_tb"] + extra
            result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1800)
            log = f"{work}/{name.replace(' ', '_')}.log"
            with open(log, "w") as out:
                out.write(result.stdout + result.stderr)
            for line in (result.stdout + result.stderr).splitlines():
                if re.search(r"error|xprop:", line, re.I):
                    print(f"{name}: {line}")
            summary = SUMMARY.search(result.stdout)
            if summary is None:
                print(f"CHECK xprop FAIL cannot run: no summary from the {name} run, see {log}")
                return 2
            unknown = int(summary.group(7))
            passed = passed and result.returncode == 0 and unknown == 0
            figures.append(f"{name} {unknown} unknown in {summary.group(1)} cycles")
            counts = summary.group(2, 3, 4, 5, 6)
            if name == RUNS[0][0]:
                reference = counts
            elif counts != reference:
                passed = False
                figures[-1] += " and traffic counts unlike the four-state run"
        print(f"CHECK xprop {'PASS' if passed else 'FAIL'} {', '.join(figures)}")
        return 0 if passed else 1
    except (OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"CHECK xprop FAIL cannot run: {type(error).__name__}: {error}")
        return 2


sys.exit(main())
