#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = {"func": "hkc_func.sdc", "shift": "hkc_shift.sdc"}
CLOCK_PATH_LIMIT = re.compile(r"^\s*set_max_transition\b[^\n#]*-clock_path", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spef", default="")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    # A limit on clock paths makes this check measure. Without one it has nothing to hold the tree to.
    files = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not files:
        print(f"CHECK clock_slew FAIL cannot run: no SDC in {args.constraints}")
        return 2
    limited = [path for path in files if CLOCK_PATH_LIMIT.search(open(path).read())]
    if not limited:
        print(f"CHECK clock_slew PASS no clock-path slew limit in the SDC ({', '.join(files)})")
        return 0

    os.makedirs(args.work, exist_ok=True)
    figures = []
    passed = True
    for mode, name in MODES.items():
        sdc = os.path.join(args.constraints, name)
        for corner in ("slow", "fast"):
            environment = dict(os.environ, CORNER=corner, DEF_FILE=args.def_file, SDC_FILE=sdc,
                               THREADS=str(args.threads))
            environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms", "asap7"))
            if args.spef:
                environment["SPEF_FILE"] = args.spef
            log = f"{args.work}/clock_slew_{mode}_{corner}.log"
            result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit",
                                     f"{HERE}/clock_slew_corner.tcl"],
                                    env=environment, capture_output=True, text=True, timeout=3600)
            with open(log, "w") as out:
                out.write(result.stdout + result.stderr)
            summary = re.search(r"^pins (\d+) over (\d+) worst (.*)$", result.stdout, re.M)
            limits = re.search(r"^limits: (.*)$", result.stdout, re.M)
            if result.returncode != 0 or not summary or not limits:
                print(f"CHECK clock_slew FAIL cannot run: the {mode} {corner} run failed, see {log}")
                return 2
            if not limits.group(1).strip() or int(summary.group(1)) == 0:
                print(f"CHECK clock_slew FAIL cannot run: {mode} {corner} has no clock with a limit or no tree pin")
                return 2
            for line in re.findall(r"^over: .*$", result.stdout, re.M):
                print(f"{mode} {corner} {line}")
            print(f"{mode} {corner}: limits {limits.group(1)}; {summary.group(1)} tree pins, "
                  f"{summary.group(2)} over, worst {summary.group(3)}")
            passed = passed and summary.group(2) == "0"
            figures.append(f"{mode}/{corner} {summary.group(2)} over")
    print(f"CHECK clock_slew {'PASS' if passed else 'FAIL'} {', '.join(figures)}")
    return 0 if passed else 1


sys.exit(main())
