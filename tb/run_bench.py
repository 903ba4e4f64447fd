#!/usr/bin/env python3
"""Build the testbench in Verilator and run every run that design.json lists."""
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD = "+period_ns=0.941"


def main():
    # A patched release runs from its own design file and build folder.
    design_file = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    out = ROOT / (sys.argv[2] if len(sys.argv) > 2 else "build/bench")
    design = json.loads((ROOT / design_file).read_text())
    bench = design["bench"]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.v"))
    out.mkdir(parents=True, exist_ok=True)

    # BUILD
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-WIDTH", "-Wno-ZERODLY", "-j", "4",
             "--Mdir", str(out / "obj"), "--top-module", bench["top"], "-o", "sim"]
    build += bench["files"] + design["files"] + models
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((out / "build.log").read_text()[-3000:])
            print("0 passed, 1 failed")
            return 1

    # RUNS
    passed = 0
    failed = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        start = time.time()
        try:
            run = subprocess.run([str(out / "obj" / "sim")] + plusargs.split() + [PERIOD], cwd=ROOT,
                                 capture_output=True, text=True, timeout=120)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "time-out\n"
        (out / f"{name}.log").write_text(output)
        lines = [line for line in output.splitlines() if line.strip()]
        bench_lines = [line for line in lines if line.startswith("BENCH ")]
        ok = bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
        ok = ok and "%Error" not in output
        figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE "))
        print(f"{name:24s} {'PASS' if ok else 'FAIL'} {time.time() - start:5.1f} s {figures}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
