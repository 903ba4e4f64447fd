#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "typical", "fast")
SHARE = 0.01               # of the flat figure
TIME_FLOOR = 1.0           # ps
CAPACITANCE_FLOOR = 0.001  # fF
AREA_FLOOR = 0.01          # um2
UNBOUNDED = 1e9            # ps; the timer gives 1e42 where nothing is required
LIBERTY_ATTRIBUTES = "capacitance|rise_capacitance|fall_capacitance|max_transition|max_capacitance"


class CannotRun(Exception):
    pass


def netlist_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise CannotRun(f"no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M)
    if not declarations:
        raise CannotRun(f"no port declarations in module {top}")
    return declarations


def port_bits(declarations):
    bits = {}
    for direction, msb, lsb, name in declarations:
        if not msb:
            bits[name] = direction
            continue
        step = -1 if int(msb) >= int(lsb) else 1
        for index in range(int(msb), int(lsb) + step, step):
            bits[f"{name}[{index}]"] = direction
    return bits


# The view stands as the one instance of a top with the same ports, so the constraints apply unchanged.
def write_top(declarations, cell, path):
    names = [name for _, _, _, name in declarations]
    lines = [f"module {cell}_top ({', '.join(names)});"]
    for direction, msb, lsb, name in declarations:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  {cell} u_{cell} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def liberty_cell(path):
    text = open(path).read()
    area = re.search(r"\bcell\s*\(.*?\barea\s*:\s*([0-9.]+)\s*;", text, re.S)
    pins = {}
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        head = re.split(r"\btiming\s*\(|\bbus\s*\(", text[start:end])[0]
        pins[name] = {key: float(value) for key, value in
                      re.findall(rf"\b({LIBERTY_ATTRIBUTES})\s*:\s*([-0-9.eE+]+)\s*;", head)}
    return float(area.group(1)) if area else None, pins


def die_area(def_file):
    head = open(def_file).read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    outline = re.search(r"^DIEAREA (.*?);", head, re.M)
    if not units or not outline:
        raise CannotRun(f"no units or DIEAREA in {def_file}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", outline.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2 / int(units.group(1)) ** 2


def run_session(args, corner, side, environment, log):
    command = [args.sta, "-no_splash", "-threads", str(args.threads), "-exit", f"{HERE}/liberty_check.tcl"]
    started = time.time()
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"the {side} session at {corner} did not finish: {error}")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    done = re.search(r"^done \d+ ports$", result.stdout, re.M)
    if result.returncode != 0 or not done or re.search(r"^Error", result.stdout + result.stderr, re.M):
        raise CannotRun(f"the {side} session at {corner} failed, see {log}")
    return result.stdout, time.time() - started


def parse_session(text):
    ports = {}
    for name, direction, kind, loads, case in re.findall(
            r"^port (\S+) (\w+) (\w+) loads (\d+) case (\S+)$", text, re.M):
        ports[name] = {"direction": direction, "kind": kind, "loads": int(loads), "case": case}
    paths = {}
    for name, rf, side, clock, edge, launch, arrival, required in re.findall(
            r"^path (\S+) (rise|fall) (min|max) (\S+) (\S+) (input|register) (\S+) (\S+)$", text, re.M):
        paths.setdefault((name, rf, side), []).append(
            {"clock": clock, "edge": float(edge), "launch": launch,
             "arrival": float(arrival), "required": float(required)})
    loads = {}
    for name, capacitance, transition_limit, capacitance_limit in re.findall(
            r"^load (\S+) (\S+) max_transition (\S+) max_capacitance (\S+)$", text, re.M):
        loads[name] = {"capacitance": float(capacitance),
                       "max_transition": None if transition_limit == "none" else float(transition_limit),
                       "max_capacitance": None if capacitance_limit == "none" else float(capacitance_limit)}
    return ports, paths, loads


# The worst path of each launching clock edge: the one with the lowest or the highest field.
def by_clock(paths, field, lowest):
    found = {}
    for path in paths:
        key = (path["clock"], path["edge"])
        if key not in found or (path[field] < found[key][field]) == lowest:
            found[key] = path
    return found


class Corner:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.worst = {}
        self.figures = {}
        self.compared = set()
        self.untimed = []
        self.clocks = []

    def judge(self, group, port, figure, expected, measured, floor, unit):
        self.figures[group] = self.figures.get(group, 0) + 1
        if group == "timing":
            self.compared.add(port)
        difference = measured - expected
        limit = max(floor, SHARE * abs(expected))
        entry = (abs(difference) / limit, port, figure, expected, measured, difference, limit, unit)
        if group not in self.worst or entry[0] > self.worst[group][0]:
            self.worst[group] = entry
        if abs(difference) > limit:
            self.failures.append(describe(entry))


def describe(entry):
    ratio, port, figure, expected, measured, difference, limit, unit = entry
    digits = 3 if unit == "ps" else 5
    return (f"{port} {figure}: view {measured:.{digits}f} {unit}, flat {expected:.{digits}f} {unit}, "
            f"off by {difference:+.{digits}f} (limit {limit:.{digits}f})")


# SETUP AND HOLD
# Both sides are taken at the flat port arrival, since a port delay counts from a register near the
# clock's mean arrival and the view has no registers. The slack then differs by the required time alone.
def compare_input(result, port, info, flat_paths, model_paths):
    timed = False
    for rf in ("rise", "fall"):
        for side, figure in (("max", "setup"), ("min", "hold")):
            found = []
            for paths in (flat_paths, model_paths):
                bounded = [path for path in paths.get((port, rf, side), []) if abs(path["required"]) < UNBOUNDED]
                found.append(by_clock(bounded, "required", side == "max"))
            flat, model = found
            if info["loads"] == 0:
                flat = {}
            if set(flat) != set(model):
                result.failures.append(f"{port} {figure} {rf}: clocks {sorted(flat)} flat, "
                                       f"{sorted(model)} in the view")
                continue
            for key, path in flat.items():
                timed = True
                arrival = path["arrival"]
                sign = 1 if side == "max" else -1
                slack = sign * (path["required"] - arrival)
                view_slack = sign * (model[key]["required"] - arrival)
                result.judge("timing", port, f"{figure} {rf} slack ({key[0]})", slack, view_slack, TIME_FLOOR, "ps")
    if timed:
        return
    if info["loads"] == 0:
        result.untimed.append(f"{port} (no load)")
    elif info["case"] in ("0", "1"):
        result.untimed.append(f"{port} (constant {info['case']})")
    else:
        result.failures.append(f"{port}: no setup or hold figure on either side")


# CLOCK TO OUTPUT
def compare_output(result, port, flat_paths, model_paths):
    launches = {path["launch"] for paths in (flat_paths, model_paths) for rf in ("rise", "fall")
                for side in ("max", "min") for path in paths.get((port, rf, side), [])}
    if "input" in launches:
        result.failures.append(f"{port}: a path from an input reaches it, which is not compared")
    timed = False
    for rf in ("rise", "fall"):
        for side in ("max", "min"):
            flat_list = flat_paths.get((port, rf, side), [])
            model_list = model_paths.get((port, rf, side), [])
            flat = by_clock(flat_list, "arrival", side == "min")
            model = by_clock(model_list, "arrival", side == "min")
            if not flat or set(flat) != set(model):
                result.failures.append(f"{port} clock to output {rf} {side}: clocks {sorted(flat)} flat, "
                                       f"{sorted(model)} in the view")
                continue
            for key, path in flat.items():
                timed = True
                delay = path["arrival"] - path["edge"]
                view_delay = model[key]["arrival"] - model[key]["edge"]
                result.judge("timing", port, f"clock to output {rf} {side} ({key[0]})", delay, view_delay,
                             TIME_FLOOR, "ps")
    if not timed:
        result.failures.append(f"{port}: no clock-to-output figure")


# PIN LOADS AND LIMITS
# An output pin's capacitance is its net inside, which the timer adds to the load outside, so the
# driver's own limit holds the sum.
def compare_pin(result, port, direction, info, load, view):
    if view is None or load is None:
        result.failures.append(f"{port}: no pin in the view" if view is None else f"{port}: no load figure")
        return
    if "rise_capacitance" in view or "fall_capacitance" in view:
        capacitance = max(view.get("rise_capacitance", 0.0), view.get("fall_capacitance", 0.0))
    else:
        capacitance = view.get("capacitance", 0.0)
    result.judge("pins", port, "capacitance", load["capacitance"], capacitance, CAPACITANCE_FLOOR, "fF")
    limits = {"max_transition": (TIME_FLOOR, "ps")}
    if direction == "output":
        limits["max_capacitance"] = (CAPACITANCE_FLOOR, "fF")
    if direction == "input" and info["loads"] == 0:
        limits = {}
    for limit, (floor, unit) in limits.items():
        if load[limit] is None or limit not in view:
            result.failures.append(f"{port} {limit}: {load[limit]} flat, {view.get(limit)} in the view")
            continue
        result.judge("pins", port, limit, load[limit], view[limit], floor, unit)


def compare_corner(name, bits, flat, model, pins):
    flat_ports, flat_paths, flat_loads = flat
    model_ports, model_paths, _ = model
    result = Corner(name)
    for port, direction in bits.items():
        if port not in flat_ports or port not in model_ports:
            side = "flat" if port not in flat_ports else "model"
            result.failures.append(f"{port}: not reported by the {side} session")
            continue
        info = flat_ports[port]
        model_info = model_ports[port]
        if info["direction"] != direction or model_info["direction"] != direction:
            result.failures.append(f"{port}: {info['direction']} flat, {model_info['direction']} in the view, "
                                   f"{direction} in the netlist")
            continue
        if "clock" in (info["kind"], model_info["kind"]):
            if info["kind"] != model_info["kind"]:
                result.failures.append(f"{port}: a clock on one side only")
            result.clocks.append(port)
        elif direction == "input":
            compare_input(result, port, info, flat_paths, model_paths)
        else:
            compare_output(result, port, flat_paths, model_paths)
        compare_pin(result, port, direction, info, flat_loads.get(port), pins.get(port))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/hkc/6_final.v")
    parser.add_argument("--spef", default="build/hkc/6_final.spef")
    parser.add_argument("--def", dest="def_file", default="build/hkc/6_final.def")
    parser.add_argument("--views", default="build/hkc/views")
    parser.add_argument("--sdc", default="")
    parser.add_argument("--top", default="hkc")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--work", default="build/checks/liberty")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    args = parser.parse_args()
    sdc = args.sdc or os.path.join(args.views, f"{args.top}_func_views.sdc")
    os.makedirs(args.work, exist_ok=True)

    summaries = []
    passed = True
    try:
        for path in (args.netlist, args.spef, args.def_file, sdc):
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        declarations = netlist_ports(args.netlist, args.top)
        bits = port_bits(declarations)
        outline = die_area(args.def_file)
        top_netlist = os.path.join(args.work, f"{args.top}_top.v")
        write_top(declarations, args.top, top_netlist)
        base = dict(os.environ, SDC_FILE=os.path.abspath(sdc))
        base.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7"))

        for corner in args.corners:
            liberty = os.path.join(args.views, f"{args.top}_{corner}.lib")
            if not os.path.isfile(liberty):
                raise CannotRun(f"missing {liberty}")
            flat_text, flat_seconds = run_session(
                args, corner, "flat",
                dict(base, CORNER=corner, SIDE="flat", NETLIST=os.path.abspath(args.netlist), TOP=args.top,
                     SPEF_FILE=os.path.abspath(args.spef)),
                os.path.join(args.work, f"flat_{corner}.log"))
            model_text, model_seconds = run_session(
                args, corner, "model",
                dict(base, CORNER=corner, SIDE="model", NETLIST=os.path.abspath(top_netlist),
                     TOP=f"{args.top}_top", LIBERTY=os.path.abspath(liberty)),
                os.path.join(args.work, f"model_{corner}.log"))
            area, pins = liberty_cell(liberty)
            result = compare_corner(corner, bits, parse_session(flat_text), parse_session(model_text), pins)
            if "timing" not in result.worst:
                raise CannotRun(f"no timing figure compared at {corner}")
            if area is None or abs(area - outline) > AREA_FLOOR:
                result.failures.append(f"cell area {area} um2, die outline {outline:.3f} um2")

            print(f"{corner}: {liberty} as a cell ({model_seconds:.0f} s) against flat timing ({flat_seconds:.0f} s)")
            print(f"  {len(result.compared)} of {len(bits)} ports compared in {result.figures['timing']} timing "
                  f"figures, {result.figures.get('pins', 0)} pin figures")
            print(f"  clocks {' '.join(result.clocks) or 'none'}; untimed on both sides "
                  f"{', '.join(result.untimed) or 'none'}")
            for group in ("timing", "pins"):
                if group in result.worst:
                    print(f"  closest to its limit ({group}): {describe(result.worst[group])}")
            print(f"  cell area {area} um2, die outline {outline:.3f} um2")
            for line in result.failures[:20]:
                print(f"  FAIL {line}")
            if len(result.failures) > 20:
                print(f"  and {len(result.failures) - 20} more")
            passed = passed and not result.failures
            ratio, port, figure, expected, measured, difference, limit, unit = result.worst["timing"]
            over = f", {len(result.failures)} over" if result.failures else ""
            summaries.append(f"{corner} {len(result.compared)} ports{over}, worst {port} {figure} "
                             f"{difference:+.2f} {unit} of {limit:.2f}")
    except (CannotRun, OSError, ValueError) as error:
        print(f"CHECK liberty FAIL cannot run: {error}")
        return 2
    print(f"CHECK liberty {'PASS' if passed else 'FAIL'} {'; '.join(summaries)} (limit 1% or 1 ps)")
    return 0 if passed else 1


sys.exit(main())
