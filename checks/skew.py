#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SKEW_LIMIT = 80.0        # ps, core domain
WINDOW_LIMIT = 30.0      # ps, port-path registers from their clock's mean
CORE_CLOCK = "clk"
CLOCKS = "clk s_axi_aclk"
PORT_INPUTS = "req_* rpt_ready s_axi_a*addr s_axi_*valid s_axi_*ready s_axi_w* s_axi_aresetn"
PORT_OUTPUTS = "rsp_* rpt_valid rpt_data* s_axi_*ready s_axi_*valid s_axi_*resp* s_axi_rdata*"


def measure(corner, args):
    environment = dict(os.environ, CORNER=corner, DEF_FILE=args.def_file, SDC_FILE=args.sdc,
                       THREADS=str(args.threads), CLOCKS=args.clocks,
                       PORT_INPUTS=args.port_inputs, PORT_OUTPUTS=args.port_outputs)
    if args.spef:
        environment["SPEF_FILE"] = args.spef
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7"))
    result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", f"{HERE}/skew_corner.tcl"],
                            env=environment, capture_output=True, text=True, timeout=3600)
    log = f"{args.work}/skew_{corner}.log"
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"the {corner} run failed, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/hkc_func.sdc")
    parser.add_argument("--work", default="build/checks/skew")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--core-clock", default=CORE_CLOCK)
    parser.add_argument("--clocks", default=CLOCKS)
    parser.add_argument("--port-inputs", default=PORT_INPUTS)
    parser.add_argument("--port-outputs", default=PORT_OUTPUTS)
    parser.add_argument("--scan-ends", action="store_true",
                        help="count the first and last flop of each scan chain as port-path registers")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=SS/FF",
                        help="mean insertion delay in ps that a clock must keep at SS and FF")
    parser.add_argument("--insertion-tolerance", type=float, default=10.0)
    args = parser.parse_args()
    if args.scan_ends:
        args.port_inputs += " scan_in*"
        args.port_outputs += " scan_out*"
    targets = {}
    for item in args.insertion:
        found = re.fullmatch(r"(\w+)=([\d.]+)/([\d.]+)", item)
        if not found:
            print(f"CHECK skew FAIL cannot run: unparsed --insertion {item}")
            return 2
        targets[found.group(1)] = {"SS": float(found.group(2)), "FF": float(found.group(3))}
    os.makedirs(args.work, exist_ok=True)

    figures = []
    figures_insertion = []
    passed = True
    try:
        for corner in ("slow", "fast"):
            text = measure(corner, args)
            header = re.search(r"^corner (\w+), .*parasitics: (.*)$", text, re.M)
            clocks = re.findall(r"^clock (\S+) registers (\d+) mean (\S+) min (\S+) max (\S+) skew (\S+)$", text, re.M)
            ports = re.findall(r"^port (\S+) registers (\d+) worst (\S+) at (\S+)$", text, re.M)
            expected = len(args.clocks.split())
            if not header or len(clocks) != expected or len(ports) != expected:
                raise RuntimeError(f"unparsed output of the {corner} run")
            print(f"{header.group(1)}: parasitics from {header.group(2)}")
            counted = re.search(r"^registers (\d+) clocked (\d+)$", text, re.M)
            if not counted or counted.group(1) != counted.group(2):
                raise RuntimeError(f"not every register is clocked by {args.clocks} at {corner}: "
                                   f"{counted.group(0) if counted else 'no count'}")
            skew = next(float(c[5]) for c in clocks if c[0] == args.core_clock)
            corner = header.group(1)
            for name, count, mean, low, high, spread in clocks:
                print(f"  {name}: {count} registers, arrival {low} to {high} ps, mean {mean} ps, skew {spread} ps")
                if name in targets:
                    if corner not in targets[name]:
                        raise RuntimeError(f"no insertion target for corner {corner}")
                    change = float(mean) - targets[name][corner]
                    inside = abs(change) <= args.insertion_tolerance
                    passed = passed and inside
                    print(f"    insertion {float(mean):.1f} ps against {targets[name][corner]:.1f} ps, "
                          f"{change:+.1f} ps ({'within' if inside else 'beyond'} {args.insertion_tolerance:.0f} ps)")
                    figures_insertion.append(f"{name} {corner} {change:+.1f}")
                for edge in ("earliest", "latest"):
                    found = re.search(rf"^{edge} {re.escape(name)} (\S+)$", text, re.M)
                    print(f"    {edge} at {found.group(1) if found else '?'}")
            worst = 0.0
            for name, count, offset, register in ports:
                print(f"  {name}: {count} port-path registers, worst {offset} ps from the mean at {register}")
                if int(count) == 0:
                    raise RuntimeError(f"no port-path register found on {name}")
                worst = max(worst, abs(float(offset)))
            passed = passed and skew <= SKEW_LIMIT and worst <= WINDOW_LIMIT
            figures.append(f"{header.group(1)} skew {skew:.1f} ps, port window {worst:.1f} ps")
            if "no SPEF" in header.group(2):
                figures[-1] += " (placement estimate)"
    except (RuntimeError, OSError, subprocess.TimeoutExpired, StopIteration) as error:
        print(f"CHECK skew FAIL cannot run: {error}")
        return 2
    limits = f"limits {SKEW_LIMIT:.0f} and {WINDOW_LIMIT:.0f} ps"
    if targets:
        missing = [name for name in targets if not any(item.startswith(name + " ") for item in figures_insertion)]
        if missing:
            print(f"CHECK skew FAIL cannot run: no figures for the insertion of {', '.join(missing)}")
            return 2
        figures.append("insertion " + ", ".join(figures_insertion) + " ps")
        limits += f", insertion within {args.insertion_tolerance:.0f} ps"
    print(f"CHECK skew {'PASS' if passed else 'FAIL'} {'; '.join(figures)} ({limits})")
    return 0 if passed else 1


sys.exit(main())
